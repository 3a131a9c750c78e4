Spare cells of release 1.3
==========================

Release 1.2 had no spare cells, so a change after the masks are ordered had
nothing to rewire. Spares_01 adds 72 groups of 14 spare cells to the layout
of route_07 (release 1.2). The RTL, synthesis, the outline, the scan chains
and every stage after placement are those of route_07. The groups are made by
``flow/spares.tcl`` right after global placement, on the grid and with the
mix that ``flow/config.tcl`` sets under placement, and made FIRM after
legalization. The plan describes the grid and the mix (section Spare cells).
The figures below are from ``make all`` on a build that started from release
1.2's complete build, so every layout stage from the floorplan on ran again.
A second ``make all`` from the committed scripts gave the same summaries at
every stage.

The spares cost no timing. Setup at the end is 15 ps better than in release
1.2, and hold is within 2 ps of it. The tree builder
clocked all 72 spare flops (28,104 core registers against 28,032), and its
hold repair took 292 buffers fewer than on route_07. The design's own cells
fell by 203 to 93,545, mostly for those hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - route_07 (release 1.2)
     - spares_01
   * - setup WNS at placement, slow
     - +47.6 ps
     - +41.6 ps
   * - hold buffers at tree / global route / ECO
     - 1,002 / 281 / 49
     - 710 / 309 / 21
   * - ECO and final setup WNS, slow / fast
     - +31.0 / +197.3 ps
     - +46.1 / +201.2 ps
   * - ECO and final hold WNS, slow / fast
     - +14.3 / +5.1 ps
     - +12.3 / +4.9 ps
   * - core_clk insertion, slow (spread at the registers)
     - 359.8 ps (347.4 to 376.9)
     - 358.1 ps (346.8 to 385.9)
   * - core_clk clock pin slew at most
     - 40.8 ps
     - 41.2 ps
   * - utilization of the L at placement
     - 61.9%
     - 62.1%
   * - instances at placement, spares among them
     - 88,315, none
     - 89,331, 1,008
   * - final instances, spares among them
     - 93,748, none
     - 94,553, 1,008
   * - final instances without the spares
     - 93,748
     - 93,545
   * - SLVT share of the final instances
     - 12.0%
     - 11.2%

The placement summary (``5_place_summary.txt``) and the final summary
(``9_final_summary.txt``) count the spares on a line of their own::

    core_clk   WNS     41.6 ps  TNS        0.0 ps  failing endpoints 0
    cells           89331
    spares 1008 instances in 72 groups
    utilization     62.1% of the L

    cells       94553
    spares 1008 instances in 72 groups

Legalization moved no spare cell further than 3.4 um across or 2.0 um up or
down from its group's anchor, inside the box of 8.64 by 6.48 um. From
placement to the end no spare moved, changed or lost a pin, so the FIRM
status held through the detailed placements of the tree and ECO stages,
which lock and free only the PLACED cells. Repair left the tie nets alone.

Checks of spares_01::

    check_spares: PASS, 72 groups as placed, tied and unused but for the list of used spares
    spares 1008 instances in 72 groups
    chains       ok   16 chains, lengths 1869 ... 1866 209, 28241 of 28241 scan flops, 72 spare flops left out
    scan_enable  ok   0 of 28625 SE pins of scan flops and clock gates do not reach scan_en
    floorplan check: PASS
    check_final: 94553 instances, 10602 SLVT (11.2%)
    check_final: PASS
    scan_enable: SE pins 28625, of them 28241 scan flops and 384 clock gates, 72 spare flops left out
    scan_enable: PASS
    check_power_feed: pass, signoff/cavern_mts.feed.toml is the 100 um feed of .../final.def
    scan_sim: pass in 2.9 s
    abstract check: PASS
    check_timing_model: pass
    macro_bound PASS

``check_spares`` was seen to fail on copies of the final DEF with one spare
taken out (``spare_x1y8_or4``), one moved by a single site and one moved by
10 um (``spare_x7y5_xor2``, which also left its box), a spare output joined to
the net at the D pin of ``err_tkeep`` (``spare_x1y8_nand2``), a design pin put
on a group's tie net, and a DEF cut short. It passed when the list of used
spares named the joined output, and failed on that list against the
unchanged layout, where the listed connection is missing.

Sign-off
--------

The groups of sign-off that the spares could upset were run one at a time on
this layout, each into a folder of its own. Release 1.2's figures are from
sign-off run 6.

.. list-table::
   :header-rows: 1

   * - groups
     - verdict
     - figures
   * - slack, electrical
     - pass, 36 of 36 and 13 of 13 items
     - setup +52.8 ps (func, SS), hold +2.7 ps (func, FF), against +40.9 and +3.9 ps
   * - placement, routing
     - pass, 4 of 4 and 6 of 6 items
     - cell area 17,274 um²
   * - equiv
     - pass, 6 of 6 items
     - final netlist against the RTL, with ``scan_en`` = 0
   * - structure, crossings
     - pass, 7 of 7 and 8 of 8 items
     - 

A run of the clocks and constrained groups was stopped unfinished after 30
minutes, while other sign-off runs shared the machine, so it gave no verdict.
The rest of sign-off (DRC, LVS, antenna, IR drop, power, size and the
testbench groups among them) was not run on this layout.

Open points
-----------

The floorplan and scan enable checks tell a spare flop from a design flop by
its name alone. ``check_spares`` accepts any clock net at a spare flop's clock
pin, not only the core clock's tree. A group holds one gate of each kind, so
a wide AND or OR, such as a 16-bit zero test, takes a four-input gate from
each of five groups. The equivalence check of CI (``make layout-equiv``) and
``make early`` were not run here.
