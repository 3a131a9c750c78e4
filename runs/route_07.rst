Layout of release 1.2
=====================

Route_07 joins what the three area attempts kept: the merger and writer RTL
of run rtl_01 (commits ``8e3c214`` and ``0e66584``), and the placement of run
place_02, which keeps none of the placer's buffering, repairs setup at
placement by sizing alone and serves each macro's tied pins with one tie
(commit ``c521658``). The synthesis trials of run synth_02 were not kept. The
outline, the constraints, the grid and the rest of the flow are those of
route_06, the layout of release 1.1. ``check_floorplan`` now holds the outline
of release 1.0 and lets the utilization fall (commit ``fe32302``).

Counts are from ``make cell_classes``, with the 24 macros and without taps
and fill, so each total is 24 above the instance count that sign-off gives.

.. list-table::
   :header-rows: 1

   * - class
     - route_06 synthesis
     - route_07 synthesis
     - route_06 placed
     - route_07 placed
     - route_06 final
     - route_07 final
   * - inverters
     - 21,545
     - 19,855
     - 21,118
     - 19,782
     - 21,081
     - 19,660
   * - flops
     - 29,858
     - 28,241
     - 29,858
     - 28,241
     - 29,858
     - 28,241
   * - clock gates
     - 391
     - 384
     - 391
     - 384
     - 391
     - 384
   * - other logic
     - 35,651
     - 35,021
     - 35,962
     - 35,587
     - 35,951
     - 35,584
   * - repair buffers
     - 
     - 
     - 8,128
     - 3,655
     - 6,617
     - 5,152
   * - port buffers
     - 
     - 
     - 288
     - 306
     - 288
     - 306
   * - ties
     - 141
     - 141
     - 952
     - 232
     - 952
     - 232
   * - clock trees
     - 
     - 
     - 
     - 
     - 1,536
     - 1,504
   * - ``scan_en`` and reset trees
     - 
     - 
     - 
     - 
     - 1,058
     - 1,181
   * - hold buffers
     - 
     - 
     - 
     - 
     - 1,597
     - 1,414
   * - total with macros
     - 87,726
     - 83,798
     - 96,777
     - 88,339
     - 99,394
     - 93,772

.. list-table::
   :header-rows: 1

   * - figure
     - route_06 (release 1.1)
     - route_07
   * - setup WNS at placement, slow
     - +72.8 ps
     - +47.6 ps
   * - SLVT share at placement
     - 5.3%
     - 15.8%
   * - hold buffers at tree / global route / ECO
     - 1,261 / 248 / 58
     - 1,002 / 281 / 49
   * - final setup WNS, slow
     - +31.0 ps
     - +31.0 ps
   * - final hold WNS, fast
     - +5.1 ps
     - +5.1 ps
   * - core_clk insertion, slow (spread at the registers)
     - 360.4 ps (349.4 to 372.8)
     - 359.8 ps (347.4 to 376.9)
   * - utilization of the L after the scan swap
     - 62.02%
     - 61.10%
   * - instances, sign-off count
     - 99,370
     - 93,748

The block lost 5,622 instances against route_06 and 6,174 against release
1.0. The RTL took 3,928 cells off synthesis, and placement now adds 4,541 to
the scan netlist in place of 9,051. The final block gave back part of the
placement gain. Without the placer's buffers the tree stage buffered more
(repair buffers rise from 3,655 to 5,152 between placement and the end), and
the sizing-only repair moved many cells to SLVT at placement. Both runs end at
+31.0 ps of setup and +5.1 ps of hold in the flow.

Checks of route_07, from ``make`` on the working tree of commit ``7b9d941``
(the same stage figures as the clean build of sign-off run 6, which passed)::

    outline      ok   346.03 x 314.28 um, release outline 346.032 x 314.280 um
    utilization  ok   61.10% of the L after the scan swap (16143 um2 of cells and taps, 33708 um2 of macros, 81587 um2 of L), at most 62.5% allowed; 61.9% placed
    check_final: 93748 instances, 11230 SLVT (12.0%)
    macro ties: 720 of 744 removed
    abstract check: PASS
    check_timing_model: pass
    macro_bound PASS
    scan_enable: PASS
    scan: 16 passed, 0 failed
    Verdict: EQUIVALENT    (final netlist against the RTL, scan_en = 0)

``check_floorplan`` was seen to fail on the new outline rule with a release
outline of 346.032 x 314.010 um given to it.

Sign-off run 6 judged route_07 from a clean clone of commit ``7b9d941`` and
passed all 28 checks, with +40.9 ps of setup, +3.9 ps of hold, 1.52% and
1.58% of IR drop at the feed points and 233.3 mW (run signoff_06). The SRAM
bound keeps +3.6 ps of hold at ``ce_in`` of ``g_sram[15]``, against +13.2 ps
on route_06, because that macro's clock leads its port registers by only
46.7 ps at FF.

