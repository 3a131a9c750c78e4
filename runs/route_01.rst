First full pass to GDS
======================

The RTL of commit ``df03353`` (stream handshakes on the early reset) went
through every stage at full size: synthesis, floorplan, grid, scan, placement,
clock tree, global and detailed routing, the ECO stage, finishing, timing views
and the GDS merge. Figures are the flow's own, with its own extraction, at the
slow (SS) and fast (FF) corners. The whole flow takes about eight minutes on
four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast
     - hold WNS slow / fast
     - other
   * - placement (ideal clocks)
     - +47.9 ps
     -
     - 96,348 instances
   * - clock tree
     - +16.6 / +158.1 ps
     - +6.2 / +1.8 ps
     - 5,957 hold buffers
   * - global route
     - +30.4 / +174.4 ps
     - +7.6 / +2.1 ps
     - 0 gcells over, 847 hold buffers
   * - detailed route
     - +39.5 / +183.6 ps
     - +4.4 / -0.7 ps
     - 0 router violations, hold TNS -1.8 ps
   * - ECO
     - +39.5 / +183.6 ps
     - +10.5 / +3.7 ps
     - 1,449 hold buffers, 2,951 nets routed again
   * - final
     - +39.5 / +183.6 ps
     - +10.5 / +3.7 ps
     - 105,555 instances, 0 design rule markers

The clock tree puts core_clk at 317 ps of insertion at the slow corner (308 to
337 ps over 29,649 registers), with the 629 port registers within 8.8 ps of
the mean, and clock-pin slew at most 41.5 ps. Every SRAM clock pin leads its
port registers by 46 to 59 ps at the fast corner (plan review finding R11 asks
for 40 ps).

Two faults of the first attempt were fixed before this run. The last macro of
tier B ended at 171.97 um and the first of tier C began at 171.99 um, and the
20 nm gap between their obstructions gave the only router marker (M4
spacing); tier C now abuts tier B exactly. Seven inputs reached logic with no
buffer (ahb_hready, ahb_hsel, ahb_htrans[1], both reset pins and two more),
which sign-off's electrical check fails; placement now buffers every input. Our
first try buffered the outputs too, and global route then overflowed 3 gcells
at the top edge of tier C (x 183 to 189 um), where the 258 row wires come up
over the macros and the new output buffers crowded them. Outputs are left
driven by their registers.

The GDS has no shape above M7 (``make check_layers``), and the grid takes
15.5% of M6 and 21.1% of M7 tracks (``make grid_tracks``). Instances are
24% over the specification's 85,000 (see the SORT_BLOCK record in
``place_01.rst``). The hold buffers, about 8,250 in all, are mostly on scan
paths.

Not checked by this run: sign-off's DRC, LVS, IR drop and power, which the
sign-off run judges.
