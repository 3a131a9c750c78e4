Spares 02: the spare check from placement's list
================================================

``check_spares`` used to find the spare cells by the pattern of their names (``spare_x<column>y<row>_<cell>``) and took a spare flop as clocked once its clock pin sat on any net of a clock tree. From commit ``e8f7a39`` on, ``flow/spares.tcl`` writes ``5_place_spares.txt`` in the layout folder as it makes the groups (instance, group, cell and master, 1,008 lines on this block), and the check reads the spares from that list. Each group must list exactly one cell of each kind that the layout settings give, each listed cell must exist in the final DEF with its master, and each spare flop's clock pin is traced back through clock buffers and inverters to a top-level pin, which must be ``core_clk``.

The check was run on route_09's final DEF with a list written by the new placement script from route_09's scan database, in a folder of its own. That placement gave a DEF, database and netlist equal to route_09's byte for byte, so writing the list changes nothing in the layout. The bad inputs were edited copies of the list and of the final DEF. The LEF of both the L and the SL library was read.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - route_09 with its list
     - pass, ``72 groups as placed, tied, clocked from core_clk and unused but for the list of used spares``
   * - list without ``spare_x5y6_nand2``
     - fail, ``x5y6 has no nand2``, and its pins reach the tie unlisted
   * - that line renamed to a logic cell (``_087810_``)
     - fail on its master, placement, box, tie and output (8 failures)
   * - that line renamed to a name not in the layout
     - fail, ``spare_x5y6_nand3 is missing from the final layout``
   * - no list, and a list of its header alone
     - fail, ``cannot read the spare list``, and ``lists no spares``
   * - ``spare_x0y4_flop`` moved to ``clknet_leaf_0_fabric_clk``
     - fail, ``its clock comes from the port fabric_clk, not core_clk``
   * - three spare flops moved under two clock gates (one L, one SL) and onto a tie
     - fail on each, ``through the clock gate ... off the ungated core_clk tree`` and ``driven by spare_x0y6_tielo ..., which is no clock buffer or inverter``

On route_09 every spare flop hangs 10 or 11 clock buffers below ``core_clk``, with no inverter and no gate on the way (``spare_x0y4_flop``: ``clkbuf_leaf_175_core_clk``, ``clkbuf_9_2__f_core_clk`` and so on up to ``clkbuf_0_core_clk``).

Placement still makes the spares FIRM by the prefix of their names. Inverters in the clock path are recognized by their master's name, because the LEF gives no cell function. A layout placed before this commit has no list, and ``make check_spares`` fails on it until it is placed again.
