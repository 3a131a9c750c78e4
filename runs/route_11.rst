Route 11: clock gates at their registers
========================================

Route_11 differs from route_10 in one change to placement (commit ``726aa47``): right after global placement, and before any repair, each of the 384 clock gates is moved to the mean position of the registers it clocks, and the legalizer places it there. The mean distance from a gate to its registers fell from 20 to 66 um by unit (up to 148 um) to 0.6 to 4.3 um (up to 18 um at an SRAM port gate), and the ten network stage gates now lie within 3.5 um of their registers' middle. Everything else is route_10's flow at 625 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow's reading)
     - route_10
     - route_11
   * - placement: setup WNS, TNS, failing ends (ideal clocks)
     - -25.1 ps, -403.9 ps, 44
     - -31.1 ps, -307.0 ps, 35
   * - after the tree: setup WNS, TNS
     - -45.0 ps, -1,827.9 ps
     - -37.6 ps, -223.6 ps
   * - core insertion at SS after the tree, mean (range)
     - 413.0 ps (408.7 to 422.7)
     - 384.0 ps (367.4 to 400.0)
   * - global route overflow
     - 3 gcells
     - 0, and 0 after repair
   * - setup SS after global route repair, after detailed route, at the end
     -
     - +1.4, +9.2, +18.7 ps
   * - hold FF at the end
     -
     - +7.1 ps
   * - hold buffers of the tree, global route, ECO and hold stages
     - 714 at the tree
     - 712, 244, 394, 1
   * - final instances, of them spares; SLVT share
     -
     - 96,250, 1,008; 18.6%
   * - core insertion and range at the end, SS / FF
     -
     - 370.9 ps (354.5 to 388.6) / 227.3 ps (216.3 to 240.6)

The worst path after the tree was chain 0's scan output: its last flop, a port register of ``g_sram[23]`` at x = 319 um, reaches ``scan_out[0]`` on the west edge through ten inverters (-37.6 ps against the 320 ps output budget). The repair on global routes closed it. The chains are cut from one serpentine order over the die, so a chain can end far from its pin (design review row R52).

Timed as sign-off times it (``flow/grade.tcl`` at 625 ps on the final database, the slow corner with OpenROAD's SPEF), only three endpoints lie within 25 ps of failing, and none fails:

.. code-block:: text

  1     18.7      1       18.7  u_merger.g_way[*].u_way.next_start_q[*] -> u_merger.g_way[*].u_way.next_start_q[*]
  2     21.0      1       21.0  u_merger.g_way[*].u_way.head_q[*] -> u_merger.g_way[*].u_way.stored_q[*]
  3     23.5      1       23.5  port m_axis_row_tready -> u_row_out.u_out_gate.u_icg ENA

The same script counts 1,442 hold buffers (cells named by the hold repair, which also counts those that the later stages resized or moved), against 1,757 on release 1.3's layout (run grade_01):

.. list-table::
   :header-rows: 1

   * - hold buffers protecting
     - route_09 (grade_01)
     - route_11
   * - paths from input ports, in all
     - 892
     - 532
   * - of them the trace input into the key former
     - 885
     - 513
   * - network stage registers (data and scan inputs)
     - 286
     - 163
   * - run writer
     - 335
     - 381
   * - merge tree nodes
     - 12
     - 184
   * - all
     - 1,757
     - 1,442

The trace input needs fewer because the input budget counts from the mean arrival, and the tree is 29 ps shorter with less variation. The network needs fewer because each stage's branch now starts at its registers. The merge tree nodes need 172 more. Their gates moved to their registers too, but the cause of the new hold misses there was not traced.

``check_final`` passed with 96,250 instances and 18.6% SLVT. The clock gates of consecutive network stages still hang from different leaves (run route_12). This layout was rebuilt twice, from its own build folder and from a clean clone, with the same final DEF (SHA-256 ``e298e9db...``). Its west pins stood in another order than release 1.3's, so it was not signed off (run route_13).
