Synthesis trials on the inverters
=================================

The release netlist has 21,545 inverters among its 87,726 cells (run
synth_01, RTL of ``0e4ca08``, built again by commit ``453b8ba``). We classed
every inverter by the cell that drives it and the pins that it drives, with
``make cell_classes`` (``flow/cell_classes.py``). Five sixths of them sit on a
flop's QN output. The flops have only QN, and each register holds the value
that the RTL gives it, so every reader that needs the true value gets it
through an inverter, unless an inverting gate can take the inversion in.

.. list-table:: Inverters of the release netlist by driver and loads
   :header-rows: 1

   * - driven by
     - drives
     - inverters
   * - flop QN
     - logic
     - 13,001
   * - flop QN
     - SRAM inputs (write data, address)
     - 2,568
   * - flop QN
     - flop D only (register copies)
     - 2,086
   * - flop QN
     - flop D and logic
     - 343
   * - flop QN
     - output ports
     - 171
   * - flop QN
     - clock gate enables
     - 41
   * - logic
     - flop D
     - 1,921
   * - logic
     - logic
     - 1,400
   * - other
     -
     - 14

The bitonic network's stage registers alone carry 10,541 of them, one for
nearly every bit, since each compare needs one word inverted and each swap
needs both words true. The library has inverting gates of three and more
inputs (AOI32, OAI322 and the like) only in the weak xp sizes that synthesis
and layout leave out.

We tried three changes to the synthesis script. Each went through placement
and global routing on the outline of release 1.0, and the first went through
the whole flow and the sign-off equivalence checks.

Trial A: registers that store their complement
----------------------------------------------

Once synthesis may choose each register's polarity, it lets 13,013
registers store their complement, so that QN gives the true value and the
inversion moves into the logic before D, where it mostly disappears. The
same setting also drops 241 registers that are constant from reset and joins
87 into equal ones, which the sign-off RTL check can't follow. A first build
therefore lists them, with their twins (404 in all), and the build proper
keeps them with ``set_dont_touch``. Every RTL register then keeps its own flop
under its own name. The self-check, ``make synth-equiv`` and ``make
layout-equiv`` on the final netlist passed, as did the sign-off checks size
and equiv.

The sign-off check rtl failed, in a sign-off run of size, equiv and rtl alone::

    FAIL  rtl          4 of 6 items passed, 735 s
        fail registers: 28854 of 29750 registers' next states differ from the RTL
        fail macros: 2544 of 3336 macro inputs differ from the RTL

The check pairs the registers by name, so a register that stores the
complement fails, and so does every register that
reads it. The inverted registers are spread over every unit (3,439 in the
merge ways, 2,568 in the SRAM ports, 2,304 in the slot buffer and so on), so
no short list of exceptions would cover them. We did not adopt the trial.

About 1,100 of the removed inverters came back as hold buffers. A register
copy that is now a bare wire from QN to D misses hold at the fast corner when
its two flops hang on different gate branches, and 825 of these links run
from the bitonic network's last stage into the run writer's block register.

Trial B: weak inverting gates
-----------------------------

Allowing the inverting gates that exist only in xp sizes (AOI32xp33,
OAI322xp33 and 25 more) took synthesis to 82,680 cells with the polarity kept.
Placement gave most of it back. Of 3,744 OAI322xp33 cells, 382 drove 8 to 15
loads, and repair put some 3,300 buffers behind them, so the placed count
fell only 1,067. Global routing ended with 2 gcells over capacity, which
stops the flow, and the scan stage's utilization fell to 60.90%, below the
61.5% that ``check_floorplan`` allows. Allowing only AOI32xp33 and OAI32xp33
gave 83,078 cells and 93,394 placed, but 2,471 hold buffers at the tree
stage, a setup WNS of +0.4 ps there, and 1 gcell over capacity after global
routing. We did not adopt either form.

Trial C: high effort
--------------------

Synthesis at high effort with the release settings gave 86,835 cells and
96,404 placed, with a setup WNS of +77.9 ps at placement. Global routing ended
with one gcell edge a track over its derated capacity at the inner corner of
the L, where the router still reports free tracks, and the flow stops at any
such gcell. The release placement itself needs 11 extra rounds of global
routing to clear 24,205 tracks of first overflow. This one started from
29,806 and stayed a track over after 24 rounds. We did not adopt it.

Results
-------

Instances are counted by ``flow/cell_classes.py``, without taps and fill and
with the 24 macros. Timing is setup WNS on core_clk at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - route_05
     - trial A
     - trial B
     - trial C
   * - cells at synthesis
     - 87,726
     - 79,488
     - 82,680
     - 86,835
   * - inverters at synthesis
     - 21,545
     - 13,404
     - 15,803
     - 20,815
   * - clock gates
     - 391
     - 363
     - 391
     - 391
   * - placed instances
     - 97,201
     - 89,256
     - 96,134
     - 96,404
   * - repair buffers at placement
     - 8,587
     - 8,712
     - 12,809
     - 8,621
   * - setup WNS at placement
     - +69.3 ps
     - +62.6 ps
     - +70.1 ps
     - +77.9 ps
   * - utilization after the scan swap
     - 62.02%
     - 61.56%
     - 60.90%
     - 62.00%
   * - first global route overflow (tracks)
     - 24,205
     - 7,898
     - 27,352
     - 29,806
   * - gcells over capacity after global routing
     - 0
     - 0
     - 2
     - 1
   * - final instances
     - 99,946
     - 91,876
     -
     -
   * - hold buffers, tree / route / ECO
     - 506 / 33 / 52
     - 660 / 324 / 679
     -
     -
   * - setup / hold WNS, final
     - +46.2 / +5.1 ps
     - +37.6 / +4.8 ps
     -
     -
   * - sign-off rtl
     - pass
     - fail
     - not run
     - not run

Trial A by class (``make cell_classes`` on its synthesis, placement and final
DEF, against route_05's final block):

.. list-table::
   :header-rows: 1

   * - class
     - trial A synthesis
     - trial A placed
     - trial A final
     - route_05 final
   * - inverters
     - 13,404
     - 13,142
     - 13,112
     - 21,105
   * - flops
     - 29,858
     - 29,858
     - 29,858
     - 29,858
   * - clock gates
     - 363
     - 363
     - 363
     - 391
   * - other logic
     - 35,536
     - 35,836
     - 35,930
     - 35,941
   * - repair buffers
     - 
     - 8,712
     - 6,962
     - 7,908
   * - port buffers
     - 
     - 288
     - 288
     - 287
   * - clock trees
     - 
     - 
     - 1,483
     - 1,461
   * - ``scan_en`` and reset trees
     - 
     - 
     - 1,106
     - 1,308
   * - hold buffers
     - 
     - 
     - 1,735
     - 658
   * - ties, buffers from synthesis, macros
     - 141, 162, 24
     - 952, 81, 24
     - 952, 63, 24
     - 952, 53, 24
   * - total without taps and fill
     - 79,488
     - 89,256
     - 91,876
     - 99,946

Trial A ended with no router violations and no slew, capacitance or fanout
violations, and its scan shift simulation, timing view check and layer checks
passed. Synthesis gated 134 fewer register bits with 28 fewer inferred
gates. Of those bits, 44 belong to the registers kept by ``set_dont_touch``,
which keep their multiplexers, and the rest lost their gates to the
synthesis's own choices. The layout of trial A took 11 minutes
on a busy machine, and synthesis took a minute in two builds.

Open
----

The release synthesis script stays as it is. Trial A would take 8,070
instances off the final block, but sign-off pairs every register with the RTL
by name and value, and it is not to be worked round. The inversions can move
only where the RTL itself stores the complement under the register's name,
unit by unit, which this job did not attempt. Two limits of the flow also stood
in the way. ``check_floorplan`` held the scan stage's utilization between
61.5% and 62.5% of the L, and trial A came within 0.06% of the floor. It now
holds the outline of release 1.0 and lets the figure fall (commit
``fe32302``). The first global route is so close to capacity that small
changes of the netlist leave a gcell edge a track or two over its derated
capacity, with free tracks still there, and the routing stage then stops.
Trials B and C ended that way, and the gate stays, since we start detailed
routing only from a global route without overflow.

Not run: the testbench, gate-level simulation, coverage and mutants, since
the RTL did not change, and the sign-off checks beyond size, equiv and rtl.
