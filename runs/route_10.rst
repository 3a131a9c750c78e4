Route 10: the flow at 625 ps on release 1.4's sources
=====================================================

Route_10 is the first layout of release 1.5: the RTL with release 1.4's null closing beat, synthesized and laid out with the constraints at 625 ps (commit ``a35526b``) and the flow of release 1.3 otherwise unchanged. Synthesis gave 83,950 cells and estimated the clock met with 1 ps to spare. The run stopped at global routing, which left 3 gcells over capacity, so it has no routed figures.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS
     - TNS
     - failing ends
     - other
   * - placement (ideal clocks)
     - -25.1 ps
     - -403.9 ps
     - 44
     - SLVT 19.0%, 89,344 cells
   * - clock tree
     - -45.0 ps
     - -1,827.9 ps
     -
     - core insertion 413.0 ps at SS (408.7 to 422.7), 714 hold buffers
   * - global route
     -
     -
     -
     - 3 gcells over the derated capacity by one track, at x = 175.6 um, y = 155.0 to 157.3 um

The worst path after the tree runs from a way's queue head to an SRAM port's address register (``u_merger.g_way[1].u_way.queue_head_q[15]`` to ``u_chunk_buffers.g_sram[23].addr_q[2]``): 585 ps of logic and wire, with launch and capture meeting only two levels below the root, which leaves 20.2 ps of reconvergence credit. The three gcells lie in a cluster of some 140 merger flops against a macro's halo, on M2 and M6.

The cause that we could act on lies in the tree. The ten network stage gates gate 1,078 registers each, and the placer left them 38 to 143 um from the middle of their registers, pulled toward the drivers of their enables (``g_level[3].g_step[3]`` stood at x = 42 um with its registers around x = 152 um). Each stage's branch then ran that far below its gate, and consecutive stages met only high in the tree. Over all 384 gates the distance averaged 20 to 66 um by unit, up to 148 um at the SRAM port gates. Run route_11 places each gate at its registers.

Nothing after global routing was run. The overflow was not treated on its own, since the next run changes placement.
