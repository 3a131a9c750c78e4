Area recovery in the RTL: tree nodes and run writer
===================================================

``make unit-counts`` on the RTL of release 1.0 (``453b8ba``) gives the merger
23,223 cells against the 16,000 of its estimate, and the run writer 2,928.
Two groups of registers there carry no throughput. Each of the seven tree
nodes kept a skid register of 98 bits beside its head (686 flops in all),
which only let a node fire without waiting for its parent's pop. The run
writer copied every sorted block (1,056 bits) into a register of its own,
although the network's last stage already holds the block until the next one
arrives.

A node now fires when both children show a valid head and its own head is
empty or leaves in the same cycle. At full rate the root pops every cycle,
the pop ripples down the path of the winner within the cycle, and each node
on that path reloads its head on the same edge, so the tree still passes one
record per cycle. The root's pop depends only on registers, and the ripple
adds a gate per level after the compares, which run side by side. At
placement the worst merger path (a way's state from the heads of its pair)
has +78.9 ps, where release 1.0 had about +80 ps. On the routed block the
worst path runs from a way's head through its leaf node to the way's state
(+42.9 ps), and the next from the head of node 5 through the ripple to the
head clock gate of way 7 (+43.9 ps). Release 1.0 ended at +46.2 ps, from a
way's head into the head clock gate of its neighbour.

Blocks enter the network at least ``SORT_BLOCK/2`` cycles apart, and the
last stage loads only when a block arrives. It therefore holds each block
through the cycles in which the writer reads pairs 0 to 6. Pair 7 is read in
the cycle in which the next block can land, so the writer keeps a copy of
that pair (132 bits) and of the tag. The keys are read in the same cycles as
before.

Both changes keep the chunk time. The workload run gives ``chunk_cycles``
6,224 with every row one cycle after the one before, and all thirteen bench
runs, the model cases and the four-state check pass. The sign-off run of
lock, design, bench, coverage and mutants passes with 100% of lines and
branches and the same mutants as release 1.0 (26 of 30 caught, 18 of 20 in
control logic, the survivors listed in the testbench README). A scratch
build with ``SORT_BLOCK`` = 8 passes the workload, random and cases runs,
with ``chunk_cycles`` 6,234.

.. code-block:: text

   total                       83798        (synthesis, counts.txt)
   inverter                    19855
   flop                        28241
   core_clk   WNS     72.8 ps  TNS        0.0 ps  failing endpoints 0      (placement)
   global route, overflow 0 gcells, after repair 0 gcells
   slow  setup WNS     42.9 ps  TNS        0.0 ps                          (final)
   fast  hold  WNS      5.1 ps  TNS        0.0 ps
   cells       94510

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route_05)
     - tree nodes
     - tree nodes and writer
   * - cells by unit, hierarchy kept
     - 92,628
     - 90,601
     - 89,761
   * - merger by unit (nodes, ways, arbiters, own logic)
     - 23,223
     - 21,156
     - 21,170
   * - run writer by unit
     - 2,928
     - 2,925
     - 2,126
   * - synthesized cells (flat)
     - 87,726
     - 85,693
     - 83,798
   * - flops / inverters / clock gates
     - 29,858 / 21,545 / 391
     - 29,165 / 20,944 / 384
     - 28,241 / 19,855 / 384
   * - placed cells / setup WNS at SS
     - 97,177 / +69.3 ps
     - 94,607 / +78.9 ps
     - 93,076 / +72.8 ps
   * - cell area placed, taps included
     - 17,706 um²
     - 17,287 um²
     - 16,954 um²
   * - final cells
     - 99,922
     - not routed
     - 94,510
   * - setup WNS at SS / hold WNS at FF, final
     - +46.2 / +5.1 ps
     -
     - +42.9 / +5.1 ps
   * - hold buffers at tree, route and ECO
     - 506 / 33 / 52
     -
     - 656 / 220 / 35
   * - overflow / router violations
     - 0 / 0
     -
     - 0 / 0

The final DEF by the names that each stage gives its cells, counted as in
Cavern-MTS plan, section Measured size:

.. list-table::
   :header-rows: 1

   * - source
     - route_05
     - rtl_01
   * - synthesized cells after scan stitching and placement repair
     - 87,387
     - 82,655
   * - placement and timing repair
     - 8,845
     - 8,065
   * - input and output port buffers
     - 287
     - 286
   * - clock trees
     - 1,461
     - 1,593
   * - ``scan_en`` and reset trees
     - 1,308
     - 1,010
   * - hold repair at the tree, routing and ECO stages
     - 658
     - 925
   * - total (macros included)
     - 99,946
     - 94,534

Tried and not kept
------------------

One read register per chunk buffer bank, instead of one per macro, rests on
the same kind of argument: a pass reads one buffer, so at most one macro of
a bank reads in a cycle. It took 1,576 flops out, and the flat netlist
1,727 cells, but placement added 1,087 repair cells, most of them repeaters
on the macro read data, which now runs from three tiers to one select gate.
The placed count fell by only 629 against the kept pair, and the first
global route left one gcell one track over capacity at the mouth of macro
13's channel, where the route stage stops.

A row FIFO of six entries instead of eight also holds the rate, because a
credit comes back six cycles after it is taken (merger output register, two
continuity stages, FIFO write, dequeue, credit return). With five entries the
workload run fails, with rows two cycles apart and full chunks of 6,606
cycles. Six entries took 268 flops out, 505 cells of the flat netlist and
299 placed cells. Its one layout ended with 94,996 cells and +0.9 ps of
setup at SS (-8.4 ps before the ECO), because hold repair on a different
clock tree added 1,324 buffers, with 427 of their loads on the network's
stage registers, which the FIFO change does not touch. One layout is a single
sample of a flow without a seed, and we did not repeat it.

Open and unchecked
------------------

``check_floorplan`` failed on the kept pair: the cells and taps after the scan
swap take 61.10% of the L, below the band of 61.5% to 62.5% that it then
held, on the outline of release 1.0. The band was set from the cell area of
the frozen RTL, and any area recovery on the same outline falls below it. The
check now holds the outline and lets the figure fall (commit ``fe32302``).

Hold buffers rose from 591 to 911 and the core tree is 28 ps deeper at SS
(359.7 ps against 331.3 ps). Counted by the registers that they feed, 61 of
the final hold buffer loads are on the writer's copy of the last pair and 34
on the leaf nodes' heads, against 37 on the node skid registers of release
1.0. Each variant was judged on one layout.

On the kept pair the scan shift simulation of the placed netlist, the layer,
abstract, timing view and final checks, the early sign-off run on the placed
DEF and the equivalence of the hand-off netlist with the RTL pass. The
sign-off run of slack and electrical checks on the final DEF passes with
+58.4 ps of setup (SS, the ripple path from node 5 to the head clock gate of
way 7) and +0.98 ps of hold (FF, ``scan_in[0]`` into the first flop of its
chain), against +50.4 and +2.0 ps for release 1.0 (signoff_04). The full
sign-off run and gate-level simulation were not run on this layout. The pair
went into release 1.2 with the placement changes of run place_02 (layout
route_07), where sign-off judged it.
