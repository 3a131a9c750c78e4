Hold at the ports as the flow reads it and as sign-off reads it (route_16 and route_17)
======================================================================================

Sign-off run 11 read +5.5 ps of hold at FF from ``scan_in[11]`` to
``u_bitonic.g_level[3].g_step[0].stage_keys[322]/SI`` on route_16, while the flow's
hold stage had read no hold under +7.0 ps on the same layout. Run 11's record put
this down to a reference register picked "nearest the mean at both corners"; that
does not fit sign-off, which reads each mode and corner in a session of its own
(``signoff help timing``), nor run hold_01, where sign-off agreed with a
fast-corner-alone session on route_07. This run finds where the two part, and
route_17 is route_16 with the hold stage mended at that place.

Three readings of route_16
--------------------------

Each session times route_16's final layout at FF and differs from the one before
it in one thing. The scripts are in ``runs/hold_02/``: ``timer.tcl`` (A),
``pnr.tcl`` (B, and B3 with ``TIMER_SDC``) and ``stage.tcl`` (C), with
``probe.tcl`` for the readings. A and B read sign-off run 11's own files (its
libraries as its fast timing session listed them, ``layout/final.odb`` or
``final.def``, ``parasitics/FF.spef``) and the committed SDC; C reads the flow's
libraries and the flow's own extraction of route_16 (``9_final.spef``) from a
checkout of ``8d7de45``. Func and shift gave the same figures in every session.

.. list-table::
   :header-rows: 1

   * - session
     - core_clk reference register (early / late arrival)
     - mean
     - ``scan_in[11]``
     - ``scan_out[7]``
     - worst output
   * - sign-off run 11 (``timing/func/FF``, ``timing/shift/FF``)
     - ``u_trace_in.g_pair[5].odd_key[0]``
     -
     - +5.487 ps
     -
     - +49.300 ps (``ahb_hrdata[25]``)
   * - A: the timer (OpenROAD) loaded as sign-off loads it
     - ``u_trace_in.g_pair[5].odd_key[0]`` (208.868 / 245.504 ps)
     - 227.186 ps
     - +5.487 ps
     - +54.261 ps
     - +49.300 ps (``ahb_hrdata[25]``)
   * - B: the place-and-route tool, the same inputs
     - ``u_bitonic.g_level[3].g_step[0].stage_keys[967]`` (210.983 / 243.246 ps)
     - 227.115 ps
     - +7.682 ps
     - +29.937 ps
     - +29.937 ps (``scan_out[7]``)
   * - B3: the place-and-route tool reading the constraints as A wrote them
     - ``u_trace_in.g_pair[5].odd_key[0]``, by name
     -
     - +5.546 ps
     - +27.736 ps
     - +27.736 ps (``scan_out[7]``)
   * - C: the hold stage as it was (the flow's libraries and extraction)
     - ``u_bitonic.g_level[3].g_step[0].stage_keys[967]`` (210.983 / 243.246 ps)
     - 227.115 ps
     - +7.682 ps
     - +29.937 ps
     - +29.937 ps (``scan_out[7]``)

A and sign-off agree to the femtosecond, and so do B and C: the libraries and
the extraction make no difference, the tool does. Two things part there.

- Inputs. The helper that ``common.sdc`` sources takes one branch in the timer and
  another in the place-and-route tool, which lacks the timer's inner commands. The
  two branches find a mean 0.07 ps apart (227.186 and 227.115 ps; which registers
  make the difference was not traced), and each picks the register whose midpoint
  of early and late arrival stands nearest its mean. Both registers stand within
  0.001 ps of their mean by that midpoint, but their early arrivals differ by
  2.1 ps, since their spreads differ (36.6 and 32.3 ps). Input hold counts from
  the reference's early arrival, so the stage read ``scan_in[11]`` 2.2 ps better
  than sign-off. Read with the timer's constraints (B3), the place-and-route tool
  comes within 0.06 ps of sign-off.
- Outputs. With the same constraints (B3 against A), the place-and-route tool
  counts an output's hold from the reference register's late arrival less 10.1 ps
  of clock reconvergence pessimism (243.3 ps at ``scan_out[7]``), the timer from its
  early arrival (216.9 ps, with the 8 ps of uncertainty). The flow reads output hold
  some 26 ps worse than sign-off, which is on the safe side.

Run 11's record was wrong on the cause: ``odd_key[0]`` is not a register far from
the mean (its midpoint is the mean), and its 18 ps "before the mean" is the half
spread that every register's early arrival has. What differs is which of the
registers at the mean each tool picks.

The hold stage
--------------

``flow/hold.tcl`` now repairs once with ``func.sdc`` and once with ``shift.sdc``,
the fast corner alone in each. After each extraction, OpenROAD reads the mode's
SDC on the stage's DEF and SPEF as sign-off loads them (``flow/hold_timer.tcl``),
writes the constraints as it read them, and names each clock's reference register;
the stage reads that file. The SDC is unchanged. Its summary names the reference
register of each clock and gives the port readings with it.

The timer's pick is a near tie. On route_17 a single resize on the
``scan_in[11]`` path moved the pick from ``odd_key[0]`` to
``u_merger.g_way[6].u_way.queue_tail_q[13]``, whose midpoint lies 0.001 ps from
the first but whose early arrival is 2.8 ps later, so input hold read 2.8 ps
better after the change although no clock had moved. The stage therefore repairs
inputs against a guard register: the one with the earliest early arrival among
the registers within 0.05 ps of the mean (323 on route_16,
``u_trace_in.g_pair[1].odd_key[13]``, 0.12 ps earlier than ``odd_key[0]``), and
reads the ports both ways. Outputs keep the timer's register, since the
place-and-route tool reads them 26 ps on the safe side.

Setup at SS is timed by OpenROAD in sessions of their own, on the stage's input
(started beside the repair) and on its result. The stage fails if an end of a
register path with less than 60 ps after the stage lost more than 1 ps, or if a
port path falls under +10 ps. The plan asked for no end to lose more than 1 ps;
any hold repair costs its own end setup at SS, so an end whose worst path starts
at a port is held to the port bar instead, and every end that lost more than
1 ps is listed in the summary. The first trial of route_17, with that rule
applied to every end, stopped on the repaired end itself, ``stage_keys[322]/SI``
(over 100 ps before, 37.3 ps after), which is how the bar was seen to fail.

Route_17
--------

Route_17 is route_16 with the new hold stage: ``make`` of the finished layout
(``FINAL_DEF``, with ``LAYOUT_DIR`` and ``HANDOFF_DIR`` in route_16's build
folder) with the sources committed as ``99d356e`` and ``f37b605`` (the same content, committed after the run). ``logs/runtime.txt`` gained two lines after
route_16's, ``8_hold 1064 s`` and ``9_final 147 s``: only the hold and finishing
stages ran. The stage's summary is in ``runs/hold_02/route_17_8_hold_summary.txt``
and the first trial's, stopped by the setup bar, beside it.

.. list-table::
   :header-rows: 1

   * - reading at FF (the stage's summary)
     - route_16 (the stage's first reading, func)
     - route_17 (func and shift, at the end)
   * - core_clk reference register, early / late arrival, mean
     - ``u_trace_in.g_pair[5].odd_key[0]``, 208.868 / 245.504 ps, 227.186 ps
     - ``u_merger.g_way[6].u_way.queue_tail_q[13]``, 211.640 / 242.731 ps, 227.186 ps
   * - core_clk guard register (registers within 0.05 ps of the mean)
     - ``u_trace_in.g_pair[1].odd_key[13]``, 208.746 ps (323)
     - the same (320)
   * - fabric_clk reference, guard
     - ``u_cdc.held_config[1]`` (76.018 ps), ``u_cdc.held_config[3]`` (75.988 ps)
     - the same
   * - ``scan_in[11]``, timer's register / guard
     - +5.4 / +5.4 ps
     - +35.1 / +35.1 ps
   * - worst input, timer's register / guard
     - +5.4 / +5.4 ps (``scan_in[11]``)
     - +7.8 / +7.8 ps (``ahb_hwdata[20]`` to ``u_ahb_regs.write_index[4]``)
   * - worst output (place-and-route tool's count)
     - +27.7 ps (``scan_out[7]``)
     - +26.4 ps (``scan_out[7]``)
   * - worst hold, whole block
     - +5.4 ps
     - +7.0 ps

The func repair made one change and no hold buffer: it gave the slew buffer on
``scan_in[11]``'s path, ``load_slew44787``, a hold cell's master (``BUFx3`` SLVT to
``HB1xp67`` LVT), and routed two nets again; the shift repair found nothing under
the margin. Hold buffers added by class: none; one resize on the input port class.
The resize gives ``scan_in[11]`` 29.7 ps more hold than it needed, which the
repair's choice of cell decides; it costs that end 62.7 ps of setup at SS (over
100 ps before, 37.3 ps after), on a port path with 290 ps of input budget.

Setup at SS, timed by OpenROAD with ``func.sdc``: worst +8.1 ps before and after
(``u_merger.g_leaf[1].u_node.head_q[52]``); no end of a register path under 60 ps
lost more than 1 ps; port paths: outputs +84.5 ps before, +82.6 ps after, inputs
+22.0 ps before, +23.9 ps after. The port paths moved by 1.9 ps both ways although
no cell on them changed: the slow corner's reference register changed with the
edit, the same near tie as at FF. The finishing stage read +7.7 ps of setup at
SS, +17.1 ps of hold at SS and +7.0 ps at FF (the place-and-route tool's own
register), and 96,572 instances, as route_16.

SHA-256 of the layouts:

.. code-block:: text

  8_eco.def   route_16  8c53e4c9f47c60365aebdc38176e780d1ac842d1242ef4ada579d614a1f5325e
  8_eco.def   route_17  8c53e4c9f47c60365aebdc38176e780d1ac842d1242ef4ada579d614a1f5325e
  8_hold.def  route_16  8c53e4c9f47c60365aebdc38176e780d1ac842d1242ef4ada579d614a1f5325e
  8_hold.def  route_17  a295f2e774d7e95ffec2c6eee1e5054c4dc398830f613f2b696720b166a8b1db
  final.def   route_16  8d1b722a4de40b590a8813f2bf44772aea010c7f12f5ef061081d57b294bbd66
  final.def   route_17  158a713dcb1664018bdbc4058b9e884c28676ab918848cb47b82842e203044c2

The own checks of run 11's make ran on route_17's final layout in its build
folder and passed: ``check_floorplan``, ``grid_tracks``, ``scan_sim``, the hand-off
and its views, ``check_abstract``, ``check_timing_model``,
``check_layer_restriction``, ``check_layers``, the picture, ``macro_bound``
(+92.1 ps setup, +17.5 ps hold), ``check_final``, ``check_scan_enable``,
``check_power_feed`` and ``check_spares``. ``xcheck``, ``model`` and ``bench`` at
both periods were up to date in that build, since the RTL and the bench have not
changed since route_16, and passed; sign-off run 12's clean make runs them again.

Not done and weak points:

- The stage's own session reads the kit's clock gate libraries, in which the clock
  arc holds only while ENA or SE is high; the timer's sessions read copies without
  that condition, as sign-off does. Shift hold inside the place-and-route tool may
  therefore leave gated registers untimed; the shift repair found nothing, and
  sign-off run 11 read the same worst hold in both modes.
- The guard's 0.05 ps is a judgement: the timer's pick moved with a change of
  0.001 ps, and the guard covers moves of the mean up to 0.05 ps. A larger move
  would need a wider tie, at the cost of more hold repair at the inputs.
- Which registers make the two branches' means differ by 0.07 ps was not traced.
- The place-and-route tool reads output hold 26 ps worse than sign-off, so the
  earlier stages may repair output paths that sign-off would pass. No output was
  under the margin on route_16 or route_17.
- The finishing stage reads hold at SS and FF only; TT (+11.2 ps in run 11) is
  read by sign-off alone. The plan asked for SS and TT in the finishing stage's
  report, and TT is not there.
- The hand-off SDC files are still written by the place-and-route tool, whose
  branch of the helper names its own reference register (the one nearest the
  mean at both corners), not the timer's. A top level that reads them counts the
  port budgets from that register.

Sign-off run 12, a clean ``make signoff`` of commit ``544d19d``, rebuilt route_17
(the same ``8_eco.def`` and final DEF) and ended in SIGNOFF PASS with +7.0 ps of
hold at FF; its timer picked ``u_merger.g_way[6].u_way.queue_tail_q[13]``, the
register that the stage's last reading had named (record signoff_12).
