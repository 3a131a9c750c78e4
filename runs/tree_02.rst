Run tree_02: shared clock branches for the merge tree's leaf nodes (routes 18 and 19)
=====================================================================================

Release 1.6's work on design review row R54: each leaf node's clock gate and
its two ways' gates on one branch of the core clock tree, judged at the clock
tree stage and after global route against route_17, the layout of release 1.5
(sign-off run 12). Two attempts were made; the first is kept.

What was changed
----------------

``flow/cts.tcl``, before the tree is built: one buffer per way drives the way's
head gate and its four prefetch entry gates, and one buffer per leaf node
drives the node's head gate and its two ways' buffers (12 BUFx12f cells, each
at the middle of the pins it drives). They are marked dont_touch, so the tree
builder keeps them, counts the time behind them and builds the tree above, and
each branch becomes one sink of the tree at its latency target; it also put a
buffer of its own in front of each leaf node's gate, which is one level
shallower than the ways' gates. Nothing is edited after the tree is built. The
setting ``LEAF_BRANCHES`` (default 1) turns it off: with ``LEAF_BRANCHES=0`` the
stage wrote a ``6_cts.def`` with route_17's SHA-256 (``8840b656...``), so the
change moves nothing else. ``INNER_BRANCHES=1`` adds the same for the two inner
nodes below the root (attempt 2).

Both attempts start from route_17's ``5_place.odb`` and ran the stages one by
one with the place-and-route tool on 4 threads, in folders of their own.

The table of classes
--------------------

``runs/tree_02/classes.tcl`` reads one stage's database (estimated parasitics
at the clock tree stage, global routes after global route) and, for each class
below, times the paths from its start registers to its end pins: the worst
setup slack at SS, the number of ends under 25 ps of setup, the worst hold
slack at FF, and the hold buffers on the class's paths (those in both the
fan-out of its starts and the fan-in of its ends; a buffer on paths of two
classes counts in both). It then gives core_clk's insertion and skew at SS and
FF and the spread of each leaf node's eleven gate clock arrivals at SS. Its
first run stopped on a class with no path (the root's head register into the
continuity generator, whose inputs are the merge writer's registers), and the
class was redefined as the root into the merge output registers and the
continuity generator. Its output for each layout and stage is in
``runs/tree_02/ROUTE_STAGE.txt``.

Setup at SS / hold at FF (ps) / hold buffers, by class:

.. list-table::
   :header-rows: 1

   * - class
     - route_17, tree
     - route_18, tree
     - route_19, tree
     - route_17, global route
     - route_18, global route
     - route_19, global route
   * - entry to way head
     - 286.9 / 20.3 / 0
     - 307.2 / 21.5 / 0
     - 287.9 / 17.1 / 0
     - 274.2 / 20.7 / 2
     - 297.3 / 21.0 / 0
     - 282.8 / 17.6 / 0
   * - crossbar to way head
     - 78.2 / 45.8 / 0
     - 48.5 / 48.6 / 0
     - 82.6 / 55.1 / 0
     - 35.7 / 33.8 / 0
     - 66.0 / 48.1 / 0
     - 73.4 / 51.1 / 0
   * - way head to its gate enables and pointers
     - -7.1 / 53.7 / 2
     - 18.8 / 42.8 / 0
     - -35.2 / 58.7 / 0
     - -2.8 / 67.6 / 25
     - 11.0 / 28.5 / 0
     - -39.0 / 49.6 / 0
   * - way head to leaf node head (the class)
     - 4.4 / 2.5 / 200
     - 59.5 / 5.3 / 0
     - 41.2 / 6.7 / 0
     - 3.8 / 1.8 / 534
     - 38.5 / 5.5 / 0
     - 17.0 / 3.5 / 0
   * - leaf node to inner node
     - 83.8 / 11.8 / 0
     - 26.6 / 2.6 / 44
     - 48.4 / 5.3 / 0
     - 60.4 / 8.2 / 0
     - 17.3 / 1.9 / 95
     - 34.6 / 3.0 / 0
   * - inner node to root
     - 81.7 / 12.5 / 0
     - 19.8 / 2.9 / 45
     - 68.9 / 5.1 / 0
     - 30.7 / 9.5 / 0
     - 30.8 / 2.9 / 62
     - 25.6 / 2.1 / 68
   * - root to merge output and continuity
     - 257.7 / 9.9 / 0
     - 276.9 / 8.5 / 0
     - 271.3 / 2.5 / 6
     - 252.6 / 6.0 / 0
     - 259.2 / 4.0 / 0
     - 281.3 / 1.9 / 9
   * - whole block, setup SS / hold FF
     - -7.1 / -3.0
     - +10.3 / +2.4
     - -65.8 / +2.2
     - -2.8 / +1.8
     - +11.0 / +1.1
     - -43.2 / +1.9
   * - hold buffers in the layout
     - 822
     - 748
     - 698
     - 1,313
     - 862
     - 1,631
   * - core_clk insertion SS / FF (ps)
     - 384.4 / 237.4
     - 396.7 / 238.9
     - 363.1 / 226.9
     - 396.6 / 244.5
     - 410.4 / 247.4
     - 388.4 / 244.8
   * - core_clk setup skew SS / FF (ps)
     - 177.4 / 115.5
     - 177.1 / 116.6
     - 204.1 / 138.2
     - 207.7 / 141.3
     - 184.3 / 121.3
     - 242.7 / 168.3
   * - spread of a leaf node's gate arrivals at SS (ps)
     - 6.3 to 16.9
     - 12.0 to 13.6
     - 8.7 to 30.3
     - 5.2 to 40.4
     - 13.3 to 14.6
     - 9.6 to 29.1

The skew is the report's largest between registers joined by a path, SRAM
clock pins included, whose early build (115 ps) dominates it; insertion is the
mean over the core registers.

Attempt 1 (route_18): leaf nodes and ways
-----------------------------------------

At the clock tree stage the class went from +4.4 ps and 200 hold buffers to
+59.5 ps and none, and the gate enables from -7.1 to +18.8 ps. The class moved
one level up: leaf node to inner node fell from +83.8 to +26.6 ps with 44 hold
buffers, and inner node to root from +81.7 to +19.8 ps with 45. After global
route the block's worst setup at SS was +11.0 ps (route_17: -2.8 ps), with 862
hold buffers in the layout (route_17: 1,313). Detailed routing and the ECO,
hold and finishing stages followed (stage times 142, 217, 291, 1,102 and
123 s); the finished layout reads, by the hold stage's timer (OpenROAD) at SS,
+28.3 ps at worst (an input path into ``u_trace_in.s_axis_trace_tready``),
then a network stage (+30.7 ps), a way's head gate enable (+34.7 ps) and an
inner node (+37.7 ps); hold +7.1 ps at FF, router violations 0.

``flow/grade.tcl`` at 625 ps on both finished layouts (extracted, slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - route_17
     - route_18
   * - placed instances (spares)
     - 96,572 (1,008)
     - 96,004 (1,008)
   * - hold buffers
     - 1,585
     - 1,271
   * - of them on the merge tree's nodes
     - 560
     - 173
   * - SLVT
     - 18,592 (19.3%)
     - 18,665 (19.4%)
   * - cell area without taps
     - 17,463 um²
     - 17,443 um²
   * - setup WNS at SS
     - +7.7 ps
     - +29.1 ps

The merge tree count is the sum of the report's rows whose unit names the
merge tree's nodes (``merge tree node``, alone or with others). The buffers
moved partly elsewhere: the network stages have 235 (route_17: 141) and the key
former's input paths 501 (469).

The pictures ``runs/tree_02/route_17.png`` and ``route_18.png``
(``runs/tree_02/picture.py``, x 120 to 200 um, y 95 to 165 um, 0.1 um a pixel)
show the merge tree's gates and branch buffers in blue, other clock buffers in
green and hold buffers in red: route_17 has dense red clusters either side of
the gates, where the leaf nodes' compare and select logic lies, and route_18
has almost none there.

Attempt 2 (route_19): inner nodes too
-------------------------------------

Attempt 1's table showed the same class one level up (leaf node to inner node,
44 and then 95 hold buffers), which is where the plan allows the rule on an
inner node and its two children. With ``INNER_BRANCHES=1`` the leaf node class
and the leaf to inner class kept their setup and lost their hold buffers at the
tree, but the builder then built the whole tree lower (insertion 363.1 ps at
SS against 396.7) and deeper below the gates: the merge tree's gates received
the clock 77 to 108 ps before the mean register (route_18: 48 to 70 ps). A
gate enable is timed at the gate's own clock pin, so the class of a way's head register into its
gate enables fell to -35.2 ps at the tree and -39.0 ps at global route, and the
row output's gate enable from ``m_axis_row_tready`` to -62.8 ps at the tree.
The block missed setup by 43.2 ps at global route with 1,631 hold buffers, and
the attempt was stopped there. The next level (inner node to root) already
showed 68 hold buffers. Not kept.

No third attempt was made: attempt 1 met every bar of the release on the
flow's own timing, and sign-off's slack check then read +28.3 ps on it
(below).

Sign-off's slack check on route_18
----------------------------------

Before the setup goal was written, sign-off's slack check alone read route_18:
``signoff run signoff/cavern_mts_1600.toml --only slack`` with an output folder
of its own, in a work tree of commit ``b9a5907`` whose build folder held
route_18's final DEF (SHA-256 ``99b3b6df...``) and the synthesized
netlist of sign-off run 12 (same SHA-256). It took 1,799 s:

.. code-block:: text

  PASS  slack        36 of 36 items passed, 1799 s
  figures: period_ns=0.625 setup_slack_ns=0.028341 hold_slack_ns=0.007104
  SIGNOFF PARTIAL cavern_mts_1600 (not signed off): 1 passed; not run: lock, design, bench, ...

The worst setup path at SS is ``s_axis_trace_tvalid`` into
``u_trace_in.s_axis_trace_tready`` (+28.3 ps, func and shift alike), the same
end and figure that the hold stage's timer read; the worst hold at FF,
+7.1 ps, is shared by register paths in the network, the run writer and an
inner node of the merge tree. So +28.3 ps clears the +11 ps that the release
asks for, and the goal was written into ``signoff/cavern_mts_1600.toml`` after
this reading. This is one check, not a sign-off.
