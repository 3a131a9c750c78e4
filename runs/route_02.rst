Second full pass: output buffers, hold margin and row pins
==========================================================

Sign-off run 1 asked for three flow changes (sign-off run 1): a buffer on
outputs that share their net with logic, a larger hold margin in the ECO stage
(5 to 8 ps), and, after the first try of those, the row pins spread out. The
run was made from a clean checkout of commit ``d71ae75`` in a build folder of
its own, which also shows that the flow rebuilds from committed files.

With only the first two changes, the first global route overflowed 2 gcells on
M2 at the top edge of tiers B and C (x 154 and 188 um, y 84 um), where the 258
row wires come up over the macros and meet the logic. The two new buffers had
moved the placement slightly, and the spot had been at 121% of what detailed
routing can fill in run route_01 already. The row pins now stand on every
eighth M5 track from the B/C junction (x 172 to 271 um) instead of every
fourth from x 147 um. The second try routed without overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - route_01
     - route_02
   * - placed instances
     - 96,348
     - 95,912
   * - core_clk insertion, slow corner
     - 317 ps
     - 399 ps
   * - hold buffers at clock tree / route / ECO
     - 5,957 / 847 / 1,449
     - 7,557 / 4,273 / 4,630
   * - setup WNS slow / fast, final
     - +39.5 / +183.6 ps
     - +0.7 / +201.6 ps
   * - hold WNS slow / fast, final
     - +10.5 / +3.7 ps
     - +10.9 / +5.3 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0 (1 gcell after the ECO's incremental route)
   * - final instances
     - 105,555
     - 114,247
   * - SLVT share
     - 4.9%
     - 5.8%
   * - macro clock lead at the fast corner
     - 46 to 59 ps
     - 51 to 70 ps

The second pass lost most of its setup margin and gained about 8,700 hold
buffers. Its clock tree came out 80 ps deeper at the slow corner, and the
worst setup path now runs between two bitonic stages whose clock gates sit on
different branches, with the launch 60 ps later than the capture. Hold repair
then put buffers at both ends of that path. We did not find why this placement
gave the deeper tree, and we did not try to recover it in this session.
Sign-off run 2 on this layout passed slack in every mode and corner
(sign-off run 2).

Own checks on this layout: ``check_floorplan`` (63.7% of the L placed, pins,
macros, chains), ``grid_tracks`` (M6 15.5%, M7 21.1%), ``scan_sim``,
``check_layers``, ``check_final``, ``xcheck`` and ``model`` pass, and the
final netlist is equivalent to the RTL (``make layout-equiv``).
