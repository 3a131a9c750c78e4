Release 1.3 at 625 ps: the gap to a 1.6 GHz speed grade
=========================================================

The next speed grade runs ``core_clk`` at 1.60 GHz (625 ps) at SS, with every
other limit as the block implementation specification fixes it. We timed
release 1.3's layout (route_09, commit ``022991f``, the layout of sign-off run 8)
at 625 ps to see which paths fail and why, then ran the flow again with the
constraints at 625 ps to see how much of the gap the flow's own repair takes.
No design file changed.

Method
------

``make grade`` (``flow/grade.tcl``, ``flow/grade_sdc.py``, ``flow/grade.mk``,
commit ``9baa3ce``) writes a copy of the functional constraints with the core
period and the three bounds of one core cycle (the ``core_rst_n`` pin and both
crossing directions) at 625 ps. Port budgets (290 ps in, 320 ps out, 1.0 ns on
AHB-Lite), uncertainty, OCV and the fabric clock stay as they are. The copy
lives under the run's folder, never in ``constraints/``. The script then reads
the final database with the slow corner's libraries alone, OpenROAD's SPEF of
the final DEF (the extraction that sign-off uses), and the constraints again
after the SPEF, so that the port budgets count from the propagated tree as in
sign-off. The placed database is timed with placement estimates and ideal
clocks.

Each failing endpoint's worst path is put in a class by its start and end
register group (bit and generate indices taken out) and by the unit that the
group belongs to. For the worst path of the 20 worst classes the script gives
the logic depth (cell arcs after the launch register), the cell and wire
shares of the delay, the share of wire in the capacitance that the path
drives, the wire length from pin to pin and the straight span from start to
end, the skew (capture clock's mean arrival less the launch clock's) and what
OCV takes on the two branches after the common path's credit. The wire share
of the delay counts only the delay from a driver's pin to its loads, so the
capacitance share says more about wire.

``make grade_flow`` runs the flow from the same netlist through the final
stage with the 625 ps constraints, in a folder of its own, and times its
placement and final database the same way. The script stops when the
failing endpoints that it finds differ from the timer's own count; it was seen
to stop with ``GRADE_PATH_COUNT=100`` (``grade: 100 failing endpoints found,
the timer counts 206``). ``grade_sdc.py`` was seen to stop on a copy of the
constraints with one of the three bounds changed (``common.sdc has 2 lines at
714 ps, expected 3``).

Release 1.3 at 625 ps
---------------------

::

    stage 9_final, core period 625 ps, slow corner, extracted
    cells 95011 (spares 1008, hold buffers 1757), SLVT 11014 (11.6%), cell area 17290 um2 without taps
    setup WNS -34.0 ps, TNS -2597.8 ps, failing endpoints 206 (count check 206)
    hold WNS 16.6 ps (the constraints' hold is unchanged by the period)

The 55.0 ps of setup slack that sign-off run 8 read at 714 ps less the 89 ps
of the shorter period gives exactly the -34.0 ps. Every failing endpoint is on
``core_clk``.

.. list-table:: Failing endpoints by unit, route_09 at 625 ps
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst
     - TNS
   * - merge writer (``group_span_q``)
     - way pointer (``next_start_q``)
     - 8
     - -34.0 ps
     - -103.7 ps
   * - port (``s_axis_trace_tvalid``)
     - key former (``tready``, ``queue_count``)
     - 3
     - -28.9 ps
     - -52.2 ps
   * - bitonic stage
     - bitonic stage
     - 137
     - -27.8 ps
     - -2,053.7 ps
   * - way pointer and prefetch buffer
     - way pointer and prefetch buffer
     - 21
     - -18.6 ps
     - -158.1 ps
   * - way pointer (refill queue)
     - SRAM port register (``addr_q``)
     - 16
     - -17.1 ps
     - -88.3 ps
   * - key former
     - clock gate enable
     - 6
     - -16.0 ps
     - -41.9 ps
   * - merge tree node
     - way pointer and prefetch buffer
     - 2
     - -15.6 ps
     - -25.7 ps
   * - merge tree node
     - clock gate enable
     - 3
     - -12.3 ps
     - -29.4 ps
   * - way pointer and prefetch buffer
     - clock gate enable
     - 5
     - -10.8 ps
     - -26.3 ps
   * - merge writer (``write_record_q``)
     - continuity generator (``stage1_word_gap``, ``stage1_time_gap``)
     - 4
     - -8.9 ps
     - -14.3 ps
   * - way pointer and prefetch buffer
     - merge tree node
     - 1
     - -4.2 ps
     - -4.2 ps

No crossbar path (read register to prefetch entry), SRAM output, run writer,
pass sequencer, row output or register-side path fails. The 20 worst of the 25
register classes, each by its worst path:

::

    rank slack depth path ps cell % wire % wire C% wire um span um skew ps OCV ps  class
      1  -34.0   15   577.2    99      1     15      33      32     0.4   36.4  merger.group_span_q -> way.next_start_q
      2  -28.9    8   260.2    98      2     50      74      51       -      -  port s_axis_trace_tvalid -> trace_in.s_axis_trace_tready
      3  -27.8   17   570.0    98      2     33      79      51     0.0   43.2  bitonic stage_keys -> bitonic stage_keys (137 ends)
      4  -18.6   19   566.1    99      1     49     106      24     4.7   37.0  way.head_q -> way.write_pointer_q
      5  -17.7   19   562.0    98      2     50     124      84     0.7   38.9  way.head_q -> way.queue_count_q
      6  -17.1   13   556.2    95      5     62     192     152    -7.1   30.9  way.queue_count_q -> g_sram.addr_q
      7  -16.1   18   562.1    98      2     49     124      91     0.4   38.9  way.head_q -> way.state_q
      8  -16.0   11   461.2    98      2     38      81      74   -58.5   32.8  trace_in.g_entry.entry -> trace_in.g_pair.u_gate ENA
      9  -15.6   19   564.4    99      1     32      57      54    -0.2   37.2  g_inner.head_q -> way.stored_q
     10  -14.8   20   565.9    99      1     47     107      26     4.3   37.2  way.head_q -> way.stored_q
     11  -12.9   12   551.0    94      6     62     222     220    -1.4   41.9  way.queue_head_q -> g_sram.addr_q
     12  -12.3   14   456.1    98      2     51     106      14   -67.7   22.4  g_inner.head_q -> way.u_head_gate ENA
     13  -11.7    7   243.2    98      2     47      60      61       -      -  port s_axis_trace_tvalid -> trace_in.queue_count
     14  -11.4   12   467.9    97      3     32      95      11   -50.8   25.9  trace_in.read_ptr -> trace_in.g_pair.u_gate ENA
     15  -10.8   17   524.5    98      2     51     108      25   -18.1   35.0  way.head_q -> clockgate$_166 ENA
     16  -10.1   18   555.2    99      1     30      73      65    -2.3   37.5  g_inner.head_q -> way.read_position_q
     17   -8.9   14   553.7    99      1     18      33      13    -2.4   26.1  merger.write_record_q -> continuity.stage1_word_gap
     18   -8.4   19   552.0    98      2     38     114      59    -2.2   38.3  way.head_q -> way.read_position_q
     19   -6.4   17   515.3    99      1     35      64      54   -21.9   34.9  g_inner.head_q -> clockgate$_165 ENA
     20   -5.6   15   464.2    97      3     65     142      41   -65.1   12.6  way.head_q -> way.u_head_gate ENA

(Names shortened: ``merger`` is ``u_merger``, ``way`` is
``u_merger.g_way[*].u_way``, ``g_inner`` is ``u_merger.g_inner[*].u_node``,
``g_sram`` is ``u_chunk_buffers.g_sram[*]``. The full report is
``build/cavern_mts/grade_625/closed/9_final_paths.txt``.)

Three things stand out. Logic, not wire, sets these paths: 11 to 20 cell
arcs between registers (7 and 8 from the input port), at most 6% of the delay
in wire and at most 65% of the driven capacitance. Only the refill requests
into tier A and tier C travel far (192 and 222 um). The clock variation takes
26 to 43 ps from every path between flops and 13 to 35 ps from the paths into
clock gates, because the core tree is about 350 ps deep and, in the paths
that we read in full, launch and capture share only its first two or three
levels. And every clock gate enable among the 20 sees 18 to 68 ps of negative
skew, because a gate's clock pin sits that far up the tree from the registers
that it clocks.

The way's paths start at a head register, its own or a tree node's. The
root's pop ripples down to the way in the same cycle (Cavern-MTS plan, section
Merge), and the way's issue logic then uses the pop (``has_credit``) for its
queue, state, read position, prefetch pointers and head gate. In class 4,
way 6's head goes through the leaf node's compare against way 7 and then
through way 7's pointer update, 19 cells in all. Class 1, ``next_start_q <=
next_start_q + group_span``, is a 15-bit add that synthesis built as a
ripple of ``FAx1`` cells, ahead of the marker issue that enables it.

The bitonic class has the most endpoints. Its worst path ends through a hold
buffer (``hold57510``, ``HB3xp67``, 57.6 ps at SS) on the capture register's
D pin: the short path from the same lane of the stage before needs that
delay at FF, because the two stages hang on different clock gates whose
branches part after the tree's second level (9.9 ps of common-path credit).
The input port class has the same cause. ``s_axis_trace_tvalid`` passes
``hold56097`` (56.1 ps) on its way to the queue count and ``tready``, and its
input delay counts from the reference register's late arrival (376.2 ps)
while the capture register's early arrival is 321.2 ps.

Placement
---------

Route_09's own placement (repaired for 714 ps) at 625 ps:

::

    stage 5_place, core period 625 ps, slow corner, placement estimate, ideal clocks
    cells 89331 (spares 1008, hold buffers 0), SLVT 13754 (15.4%), cell area 16615 um2 without taps
    setup WNS -47.4 ps, TNS -3636.5 ps, failing endpoints 248 (count check 248)

Here the merger leads: tree node to way pointer (47 ends, -47.4 ps), way
pointer to way pointer (67 ends, -41.3 ps), way pointer to SRAM port register
(50 ends, -27.7 ps), merge writer to continuity (6 ends, -34.4 ps). The
bitonic stages fail by only 10.7 ps at 12 ends with ideal clocks, against
-27.8 ps at 137 ends once the tree and its OCV are in. So about 13 ps of the
placed gap is taken by the later stages' repair and about 17 ps of the routed
bitonic gap comes from clock variation and hold buffers, not from placement.

The flow at 625 ps
------------------

``make grade_flow`` placed the same netlist again with the 625 ps constraints.
Placement's repair then leaned on SLVT:

::

    stage 5_place, core period 625 ps, slow corner, placement estimate, ideal clocks
    cells 89473 (spares 1008, hold buffers 0), SLVT 20900 (23.4%), cell area 16623 um2 without taps
    setup WNS -30.3 ps, TNS -646.0 ps, failing endpoints 57 (count check 57)

All 57 are in the merger and its refill requests, plus two scan-out ports.
The later stages then closed the period:

::

    stage 9_final, core period 625 ps, slow corner, extracted
    cells 95564 (spares 1008, hold buffers 982), SLVT 18807 (19.7%), cell area 17402 um2 without taps
    setup WNS 17.8 ps, TNS 0.0 ps, failing endpoints 0 (count check 0)

.. list-table:: Release 1.3's layout and the flow at 625 ps
   :header-rows: 1

   * - figure
     - route_09 at 625 ps
     - flow at 625 ps
   * - setup WNS, TNS, failing endpoints (SS, func)
     - -34.0 ps, -2,597.8 ps, 206
     - +17.8 ps, 0, 0
   * - hold, fast corner (flow's final report)
     - +7.1 ps
     - +7.0 ps
   * - instances, of them spares
     - 95,011, 1,008
     - 95,564, 1,008
   * - SLVT share, placement / final
     - 15.4% / 11.6%
     - 23.4% / 19.7%
   * - cell area without taps
     - 17,290 um²
     - 17,402 um²
   * - hold buffers (hold-named cells in the database)
     - 1,757
     - 982
   * - core tree insertion at SS, mean (earliest to latest register)
     - 349.9 ps (341.6 to 366.5)
     - 378.4 ps (365.8 to 414.2)
   * - leakage at SS (``make leakage``): standard cells, total
     - 1.946, 5.040 mW
     - 2.475, 5.569 mW
   * - router markers, overflow, slew and load violations
     - 0, 0, 0
     - 0, 0, 0

The flow ran twice at 625 ps, once in a scratch clone of ``62a3f04`` with
the same constraints and once as ``make grade_flow`` at ``9baa3ce``, and both
gave the same final DEF (SHA-256 ``bf9f7e01...``). The second took 17 minutes
on four threads, beside the release sign-off run.

The endpoints within 25 ps at 625 ps are all in the merger: refill request
to SRAM port register (+17.8 ps, 224 um of wire), way head to prefetch count
and state (+19.6 to +25.0 ps), tree node to way head gate enable (+20.4 ps),
and merge writer to continuity (+20.9 ps). OCV takes 22 to 45 ps from each of
them.

Hold buffers of release 1.3
---------------------------

Route_09 holds 1,757 cells named by the hold repair. The README's 1,537
(1,180, 188 and 169) are the flow's counts of instances added in each repair
round, which net out buffers that the same rounds removed. By what they feed
and where the protected paths start:

.. list-table::
   :header-rows: 1

   * - protected pin
     - paths start at
     - buffers
   * - key former input registers (``u_trace_in.g_entry[*].entry``, 881) and others
     - input ports
     - 887
   * - key former registers (slot buffer write data 65, ``entry`` 11, others)
     - registers
     - 95
   * - run writer registers (``fill_wr_data`` 156, ``join_key`` 127, ``join_length`` 16, others)
     - registers
     - 335
   * - bitonic stage registers (``stage_keys`` 229, ``stage_tag`` 38)
     - registers
     - 267
   * - merge writer (``write_record_q``)
     - registers
     - 86
   * - merge tree node registers
     - registers
     - 12
   * - continuity generator register
     - registers
     - 1
   * - scan inputs (SI) of every unit
     - registers (69), input ports (5)
     - 74

So about half protect the trace input, whose minimum input delay of 0 ps
leaves the pin-to-register path shorter than a register's hold time plus the
8 ps of uncertainty and the clock variation at FF, and only 74 protect scan
shift paths. No hold buffer sits on an SRAM pin,
since each macro's clock leads its port registers. At 625 ps, 193 hold
buffers lie on a failing setup path: 191 on bitonic stage registers, one on
a key former register and one on a tree node register. The hold buffer adds
its delay to every path into the pin, so these cost setup directly.

What was not done
-----------------

Neither layout was signed off at 625 ps, and the flow's layout at 625 ps was
not taken to GDS or checked for DRC, LVS, IR drop or power; its hold figure
is the flow's own. Only the slow corner and the functional mode were timed at
625 ps; the scan shift mode keeps its 10 ns period. Dynamic power at
1.6 GHz was not measured. The figures rest on the SRAM's typical-only model
and are estimates where a path touches a macro. The flow's result at a new
period comes from one run; earlier runs showed that small changes move its
slack by tens of ps.
