Route 08: the first layout of release 1.3
=========================================

Route_08 is the first final layout of release 1.3, built by ``make`` from commit
``a20b1f0``. A clean clone of that commit gave the same final DEF and GDS, byte for byte,
and sign-off run 7 judged it. Run 7 failed only on the new hold goal, by 0.033 ps at an AHB
input (runs/signoff_07.rst), and route_09 mends that. Against route_07 (release 1.2) it
carries four changes to the flow.

Hold is now read as sign-off reads it (run hold_01). The ECO stage extracts the block in
OpenROAD from its DEF and reads the SPEF for each corner on its own, and a new hold stage
repairs hold once more in a session with the fast corner alone, because the port budgets
of a session with both corners count from another register. Both aim at 7 ps, the top
level's 6 ps and one to spare. On register paths the flow's last figure and sign-off's
agree (+7.1 ps in both), but the flow still read the ``fabric_clk`` inputs 1.2 ps better
than sign-off (run 7).

The SRAM clocks are asked for 115 ps of lead at the slow corner, up from 100. The least
fast lead after the finishing stage is 59.8 ps (46.7 on route_07), and ``make
macro_bound`` keeps 16.1 ps of hold at ``addr_in[3]`` of ``g_sram[15]`` (3.6 ps on
route_07), against the 6 ps at which it now fails.

Placement makes 72 groups of spare cells after global placement (run spares_01), 1,008
instances that the repairs leave alone and the later stages never move. The views carry
the port wires in every arc, and the finishing stage writes the hand-off SPEF from
OpenROAD's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - route_07 (release 1.2)
     - route_08 (release 1.3)
   * - setup WNS at placement, slow
     - +47.6 ps
     - +41.6 ps
   * - instances at placement, of them spares
     - 
     - 89,331, 1,008
   * - hold buffers at the tree, global route, ECO, hold stage
     - 1,002, 281, 49, none
     - 1,180, 188, 170, 0
   * - hold buffers in all
     - 1,332
     - 1,538
   * - setup and hold at the end of the ECO stage
     - +31.0 / +5.1 ps (router's extraction)
     - +55.0 / +7.1 ps (OpenROAD's SPEF)
   * - worst hold after the hold stage, fast corner alone
     - 
     - +7.1 ps, no end repaired
   * - least SRAM clock lead, fast
     - 46.7 ps
     - 59.8 ps
   * - SRAM bound, fast hold
     - +3.6 ps
     - +16.1 ps
   * - final instances, of them spares
     - 93,748
     - 95,012, 1,008
   * - SLVT share of the standard cells
     - 12.0%
     - 11.6%

The hold aim cost 206 hold buffers more than route_07, well under the 500 that would mean
the aim is still off sign-off's. The flow stays chaotic: on a build of the same flow without the spares (commit
``33b85a2``) the tree stage took 633 hold buffers against 1,180, and setup at the end of the
ECO stage was +21.9 ps against +55.0 ps (sign-off read +22.0 ps on that build). Both layouts were judged on one run each.

Leakage
-------

``make leakage`` on route_08 (mW, with the libraries' default signal probability):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - SS
     - TT
     - FF
   * - LVT
     - 83,998
     - 1.226
     - 0.126
     - 0.068
   * - SLVT
     - 11,014
     - 0.720
     - 0.118
     - 0.076
   * - macros (typical view at every corner)
     - 24
     - 3.094
     - 3.094
     - 3.094
   * - total
     - 
     - 5.040
     - 3.337
     - 3.238

``make leakage_trial`` moved 10,100 of the 11,014 SLVT cells to their LVT twins with
25 ps of setup kept (SLVT share 1.0%). SS leakage fell from 5.040 to 4.599 mW, 8.7%, short of
the tenth at which the flow would keep it, so the layout keeps its SLVT cells. Clock tree
cells (295) were left out of the trial. Most of SS leakage is the macros' typical figure,
which no swap reaches.

Not checked here: the figures above come from the flow's own reports of this build. Sign-off
run 7 judged slack, power and the rest, and its record gives its own figures.
