First full placement
====================

The first synthesis (``synth_01``, ``SORT_BLOCK = 16``) went through floorplan,
power grid, scan swap and stitching, and placement with timing repair, on the
M7 platform. Timing is at the slow corner with ideal clocks, scan flops, clock
gates, 5% derates and the specification's uncertainty in.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core_clk WNS / TNS
     - +64.0 ps / 0
   * - fabric_clk WNS
     - +688 ps
   * - instances placed (no taps, fill or decap)
     - 96,347
   * - taps
     - 11,142
   * - utilization of the L (cells, taps, macros)
     - 62.7% after the scan swap, 63.7% placed
   * - SLVT share
     - 6.1%
   * - grid share of tracks
     - M5 7.3% (logic only), M6 15.5%, M7 21.1%
   * - scan chains
     - 15 of about 1,977 core_clk flops, one of 209 fabric_clk flops
   * - runtime (4 threads)
     - floorplan 2 s, grid 1 s, scan 17 s, placement 42 s

A trial global route on this placement (not a flow stage) gave no overflow
after five extra rounds, 22.9% usage overall and M4 the busiest layer at 30%.
The one hot spot is the mouth of tier B's east channel at about (155, 24) um,
at 122% of capacity, with 3.4% of the die above 100%.

SORT_BLOCK
----------

Placement added 8,682 instances to the 87,665 of synthesis (scan, repair
buffers and ties), before the clock tree. The projected placed count is about
96,300 at ``SORT_BLOCK = 16``. At 8 the synthesized count is 55,524, and the
same additions, scaled by the flop count, give about 61,400. The first is
11,300 from the 85,000 target and the second 23,600, so we keep 16.

Decision on the read registers
------------------------------

The plan puts each macro's read register in its channel. Pinned there, the
crossbar paths from the read registers to the ways' prefetch entries failed by
up to 281 ps over 1,775 endpoints. We pin only the port registers (a region
8 um deep at each channel mouth) and let the placer put the read registers
near the crossbar, which gives the +64 ps above. The macro output delay comes
from a typical-only model, so this margin is an estimate.

Not checked at this stage: hold, the macro hold-by-skew scheme, IR drop and
the grid's vias against the DRC deck.
