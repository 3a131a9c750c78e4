Routes 13 to 16: release 1.3's pins, and the layout of release 1.5
==================================================================

Route_11 closed at 625 ps, but its west pins stood in another order than release 1.3's: the pin placer had placed 248 of the 326 west pins up to 7 um from where the top level wires to them, because the netlist had changed. Runs route_13 to route_16 put the pins back and mend, one cause at a time, what the new placements showed. Route_16 is the layout of release 1.5.

.. list-table::
   :header-rows: 1

   * - run
     - change (commit)
     - result
   * - route_13
     - every west pin placed from ``flow/west_pins.txt``, written from release 1.3's final DEF (``cc8e02c``)
     - all 674 signal pins where route_09 has them; after the tree -44.3 ps at chain 0's ``scan_out[0]``, whose last flop stood 320 um east of the pin; +0.9 ps after detailed routing; stopped in the ECO stage to free the machine
   * - route_14
     - a chain whose end lies east of its start is stitched the other way (``d869e25``)
     - no scan port among the worst paths; after the tree -34.9 ps at the row output's clock gate enable; global routing left 2 gcells one M2 track over the derated capacity just below the notch corner
   * - route_15
     - a soft placement blockage in a 21.6 by 10.8 um box under the notch corner (``f92433d``)
     - no overflow; +16.2 ps after placement, -8.9 ps after the tree and after the repair on global routes, -3.5 ps after detailed routing, and -0.8 ps after the ECO at one end, a way's head gate enable, which the ECO's repair gave up on
   * - route_16
     - the repair on global routes aims 10 ps past zero (``8d7de45``)
     - +1.4 ps after that repair, +1.9 ps after detailed routing, +7.7 ps of setup and +7.0 ps of hold at the end

The overflow of route_14 and that of route_10 lie in the same place, where routes turning the L's inner corner meet on M2 (x = 172.7 to 175.6 um, y = 153.3 to 157.3 um). Route_11 and route_13 routed without overflow there, so the corner is marginal rather than full. The box keeps the placer's cells out of it and leaves the taps and end caps.

.. list-table::
   :header-rows: 1

   * - figure (flow's reading)
     - route_11
     - route_16
   * - setup WNS after placement (ideal clocks)
     - -31.1 ps
     - +16.2 ps
   * - setup WNS, TNS after the tree
     - -37.6 ps, -223.6 ps
     - -8.9 ps, -16.0 ps
   * - setup SS, hold FF at the end
     - +18.7 ps, +7.1 ps
     - +7.7 ps, +7.0 ps
   * - hold buffers of the tree, global route, ECO and hold stages
     - 712, 244, 394, 1
     - 798, 409, 272, 0
   * - core insertion at SS at the end, mean (range)
     - 370.9 ps (354.5 to 388.6)
     - 368.8 ps (350.2 to 395.2)
   * - core insertion at FF at the end, mean (range)
     - 227.3 ps (216.3 to 240.6)
     - 227.2 ps (214.5 to 243.2)
   * - final instances, of them spares
     - 96,250, 1,008
     - 96,572, 1,008

Route_16 keeps less setup than route_11 (+7.7 against +18.7 ps). Timed as sign-off times it (``flow/grade.tcl`` at 625 ps, slow corner, OpenROAD's SPEF), 18 ends lie within 25 ps of failing:

.. code-block:: text

  1      7.7     16      332.6  u_merger.g_way[*].u_way.head_q[*] -> u_merger.g_leaf[*].u_node.head_q[*]
  2     22.5      1       22.5  u_merger.g_way[*].u_way.head_q[*] -> u_merger.g_way[*].u_way.u_head_gate.u_icg ENA
  3     24.7      1       24.7  port m_axis_row_tready -> u_row_out.u_out_gate.u_icg ENA

The worst class is the compare and select of two ways' heads into a leaf node of the merge tree, 20 cells deep with 44 ps of clock variation. It keeps less margin than the 11 ps between the two finished layouts (route_11 and route_16), which the plan names as the condition for a change inside the cycle in the RTL. That change was not made in release 1.5 (Cavern-MTS plan, section Speed grade at 1.6 GHz). Its final DEF has the SHA-256 ``8d1b722a...`` in its own folder. Sign-off run 11 rebuilt it from a clean clone of ``8d7de45``.

The same script counts 1,585 hold buffers on route_16:

.. list-table::
   :header-rows: 1

   * - hold buffers protecting
     - route_09 (grade_01)
     - route_11
     - route_16
   * - paths from input ports, in all
     - 892
     - 532
     - 480
   * - network stage registers (data and scan inputs)
     - 286
     - 163
     - 141
   * - run writer
     - 335
     - 381
     - 243
   * - merge tree nodes
     - 12
     - 184
     - 535
   * - all
     - 1,757
     - 1,442
     - 1,585

Of route_16's merge tree buffers, 529 protect the head registers of the leaf nodes (``u_merger.g_leaf[*].u_node.head_q``), 391 of them inside the logic that feeds those registers. These are the registers whose setup is the worst on route_16, so hold repair there costs the class setup. Release 1.3 needed 12 such buffers in all. The leaf nodes' gates and the ways' head gates now stand at their own registers, and their branches of the tree part higher up than before. A tree that hangs each leaf node's gate and the head gates of its two ways on one branch would address both; it was not tried (design review row R54).

Leakage by Vt class (``flow/leakage.tcl`` on the final database, one corner a session), against route_09 in the hand-off notes:

.. list-table::
   :header-rows: 1

   * - route_16
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - LVT, 77,979 cells
     - 1.156 mW
     - 0.119 mW
     - 0.065 mW
   * - SLVT, 18,593 cells (19.3%)
     - 1.283 mW
     - 0.209 mW
     - 0.134 mW
   * - 24 macros (typical view at every corner)
     - 3.094 mW
     - 3.094 mW
     - 3.094 mW
   * - total
     - 5.533 mW
     - 3.422 mW
     - 3.292 mW
   * - route_09 total
     - 5.04 mW
     - 3.34 mW
     - 3.24 mW

