Clock tree and hold repair by path class
========================================

Route_02 ended with 16,460 hold buffers for 29,858 flops, a clock tree 80 ps
deeper than route_01's and a setup WNS of +0.7 ps, and we had not found why.
This record follows the hold buffers and the setup loss to their causes on
three layouts, all on the outline at 62% of the L (346.03 x 314.28 um) and
the RTL of commit ``0e4ca08``:

- route_03: the outline alone, with the flow of route_02.
- route_04: scan chains stitched by clock gate, and delay cells allowed in
  hold repair (commit ``86941c0``).
- route_05: setup repair aiming 25 ps past zero, a try at evening out the
  built tree, and the ECO in rounds at a hold margin of 5 ps.

``make clock_classes`` (``flow/clock_classes.tcl``) reads the clock tree
stage, names each hold buffer by the ends that it serves, then takes the hold
buffers out and classes every end that then misses hold, and every end within
60 ps of a setup miss, by its launch and capture registers. A register's
branch is the clock gate above it, or the root for the ungated ones. The flow
repairs one mode, func, whose SDC holds ``scan_en`` low. The scan flop's hold
check on SI has no condition in the library, so the shift links are timed
and repaired in func as well, and shift mode adds nothing of its own.

Hold buffers at the clock tree stage, by class
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - route_03 ends
     - route_03 buffers
     - route_04 ends
     - route_04 buffers
   * - scan link across gate branches
     - 3,882
     - 6,250
     - 8
     - 8
   * - scan link under one gate
     - 3
     - 4
     - 6
     - 6
   * - flop to flop across gate branches
     - 172
     - 301
     - 198
     - 203
   * - input port to register
     - 12
     - 24
     - 137
     - 139
   * - reset register
     - 1
     - 1
     -
     -
   * - into logic, not at an end
     - 317
     - 1,105
     - 176
     - 346
   * - total
     - 4,387
     - 7,686
     - 525
     - 702

No hold buffer served a macro port or a crossing. The macro clocks lead their
port registers by 47 to 58 ps at the fast corner, and the crossings have no
hold check. The buffers that sit in front of logic rather than at an end are
mostly on input port nets: with the buffers taken out, 461 input ends missed
hold at the fast corner by up to 39.6 ps. An input's budget counts from the
mean clock arrival, and with the 5% derate on both clock paths and 8 ps of
uncertainty an input with a minimum delay of 0 misses by 30 to 50 ps on a
direct path. That is the budget as the specification gives it, and the
buffers stay.

Cause: the scan links
---------------------

Three quarters of the hold buffers sat on scan links whose two flops hang on
different gate branches. The chains were stitched by location alone, so most
links crossed from one branch to another. A link is a bare wire from QN to SI
with about 25 ps of clock to output at the fast corner, and the library's
unconditioned SI hold check plus 8 ps of uncertainty leaves no room for the
20 ps or so that two branches differ by. The chains now visit the flops of
one clock gate before moving to the next (``flow/scan.tcl``), so all but one
link per gate stays on one branch. Hold repair also gets the four delay cells
``HB1xp67`` to ``HB4xp67``, which the rule barring weak cells had kept out.
An end that needs 30 to 40 ps now takes one cell in place of three buffers.

Cause: the setup loss
---------------------

In route_04's tree the core registers without a clock gate arrived at about
327 ps and the median gated branch at 350 ps (slow corner; the tree's root
group also holds 31 ungated fabric registers, which are left out of that
mean). The worst setup paths ran from a gated
register into an ungated one, for example from ``u_merger.g_way[6]`` head to
``g_way[7]`` state, with the launch 58 ps after the capture once the 5%
derates are counted. Route_02's deeper tree (399 ps) made the same skew and
derate larger, and its 8,700 extra hold buffers came from the scan links at
the routing and ECO stages, where each re-extraction moved thousands of
links that sat just at the margin. We did not find why route_02's tree came
out deeper; it does not recur on the new chains, and the insertion delay is
now 331 to 346 ps.

Trials on route_04's placement
------------------------------

Each trial changed one setting of the tree or the repair and ran the clock
tree, routing and ECO stages. Final figures are after the ECO, slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - after the tree
     - final
     - hold buffers (tree)
     - result
   * - route_04 as committed
     - +12.8 ps
     - +28.0 ps
     - 690
     - reference
   * - tree skew bound 20 ps in place of 30
     - +18.0 ps
     - +19.8 ps
     - 1,007
     - dropped
   * - useful skew 40 ps
     - +12.8 ps
     - not run
     - 690
     - no change: the latencies on the macro pins turn useful skew off
   * - clock gates cloned
     - +0.7 ps
     - not run
     - 1,557
     - dropped: 426 ps deep, one gcell overflowed
   * - ungated registers 25 ps late
     - +21.6 ps
     - not run
     - 638
     - dropped: port registers 25.5 ps from the mean, one gcell overflowed
   * - leaf slew aim 45 ps
     - +27.7 ps
     - not run
     - 1,545
     - dropped: one gcell overflowed
   * - tree evened out toward 20 ps after it is built
     - +21.9 ps
     - +33.7 ps
     - 760
     - kept in the flow
   * - setup repair 25 ps past zero
     - +20.5 ps
     - +37.9 ps
     - 527
     - kept
   * - both of the last two (route_05)
     - +26.3 ps
     - +46.2 ps
     - 506
     - adopted

The flow's routing stage stops at any gcell over capacity after the first
global route, so the trials marked "not run" ended there. Evening out the
tree (``repair_clock_tree -max_skew 20`` before the repairs) keeps a round
only if it loses no setup slack. On route_04's placement it kept one round
that changed 812 clock cells and gained 0.6 ps before repair. On route_05's
placement, which the setup aim had changed, its round lost 3.4 ps and was
undone, so route_05's tree stands as the builder made it and its gain comes
from the setup aim alone. The aim of 25 ps covers the 15 ps that the worst
slack moved between the tree and the ECO in these runs. The imbalance of the
ungated registers is therefore not removed at its cause: the intended skew
of the macro clocks (about 100 ps early) keeps the tree's skew far above
the 20 ps bound, and a round judged by setup slack cannot trade against it.
Sign-off's worst setup path on route_05 is a clock-gate enable inside the
merge tree, no longer a gated-to-ungated path (sign-off run 3). SLVT
stays at 5.9% of the placed instances.

The ECO stage
-------------

The ECO margin was 8 ps on top of the 8 ps hold uncertainty. Sign-off read
hold 4.2 ps worse than the flow's final figure on route_01 (+3.7 against
-0.5 ps) and 2.6 ps worse on route_02 (+5.3 against +2.7 ps), so the margin
is now 5 ps. In route_05's first try one AHB data input, repaired to +5 ps,
came out at +1.2 ps once its new wires were routed. The ECO now runs in
rounds: after each it extracts again, and another round follows while an end
stays more than 1 ps under the margin. The second round added one buffer and
ended at +5.1 ps.

Results
-------

``make clock_report`` (``flow/clock_report.tcl``) reads the routed block in
each mode and corner and writes the figures below to ``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - route_02
     - route_03
     - route_04
     - route_05
   * - hold buffers, tree / route / ECO
     - 7,557 / 4,273 / 4,630
     - 7,650 / 1,694 / 4,189
     - 690 / 459 / 186
     - 506 / 33 / 52
   * - core_clk insertion, slow / fast
     - 399 / 251 ps
     - 361 / 225 ps (tree stage)
     - 336 / 205 ps
     - 331 / 207 ps
   * - core_clk skew, slow / fast
     -
     -
     - 25.5 / 21.4 ps
     - 25.5 / 20.6 ps
   * - setup WNS, slow, final
     - +0.7 ps
     - +12.9 ps
     - +28.0 ps
     - +46.2 ps
   * - hold WNS, fast, final
     - +5.3 ps
     - +7.8 ps
     - +6.7 ps
     - +5.1 ps
   * - final instances (finishing stage count, without taps and fill)
     - 
     - 110,839
     - 100,153
     - 99,922

Insertion and skew are the same in func and shift, because the gates pass
the clock unchanged in both. The 591 hold buffers of route_05 are 2% of the
flops. Route_04 was built twice, once in the working tree and once from a
clean clone of commit ``5d335bf`` at four threads, and every figure above
came out the same in both.

Not done: the classes were read at the clock tree stage only, and hold repair
in the shift mode's own SDC was not tried, since the func SDC already times
the shift links.
