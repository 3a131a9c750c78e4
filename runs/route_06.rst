Layout for the hand-off corrections
===================================

Route_06 is the layout of release 1.1. Its RTL and constraints are those of
route_05, and it changes the flow in three places found while reading the
release 1.0 hand-off as a top level would (Cavern-MTS design review, R32 to
R36).

- The rows along the south and north edges are removed, and the grid script
  cuts every supply wire and the M7 pin shapes back to the die. In route_05
  all 108 M7 straps reached 9 nm past the south edge (and the west leg's past
  the north edge), and in the channels between the edge macros the rails of
  the edge rows, with the M5 straps and vias that feed them, reached 9 to
  23 nm out (commit ``a9fdc52``).
- The flow's platform copy defines the overlap layer, which the kit leaves
  commented out, and the abstract gives the L on it (commit ``b634ada``).
- Hold repair at the tree and at global route keeps every end 15 ps above
  setup (commit ``3cf344b``).

Trials
------

The first trial removed the edge rows and cut the straps but left the supply
pins as the grid had drawn them. The router then reported 108 markers, one for
each strap, where the pin reached 9 nm beyond its wire (DRT-9952), so the pins
are now cut back like the straps. The second trial routed clean, and the
abstract check passed, but setup ended at +14.8 ps against route_05's
+46.2 ps. Its worst path ran from ``u_merger.g_leaf[3].u_node.head_q[4]`` to
``u_merger.g_inner[5].u_node.head_q[80]`` through an ``HB4xp67`` delay cell of
85 ps that hold repair at global route had put on the capture register's D
net, which the setup path shares. Setup after the tree was +32.3 ps and after
that repair +9.3 ps. With the repair held 15 ps above setup, the same
placement gives route_06.

.. list-table::
   :header-rows: 1

   * - stage
     - route_05
     - trial 2
     - route_06
   * - placement, setup WNS (slow)
     - +69.3 ps
     - +72.8 ps
     - +72.8 ps
   * - tree, setup / hold WNS
     - +26.3 / +2.5 ps
     - +32.3 / +2.0 ps
     - +32.3 / +2.0 ps
   * - hold buffers at tree / global route / ECO
     - 506 / 33 / 52
     - 1,261 / 244 / 61
     - 1,261 / 248 / 58
   * - global route, setup WNS after repair
     - 
     - +9.3 ps
     - +24.5 ps
   * - final setup WNS (slow)
     - +46.2 ps
     - +14.8 ps
     - +31.0 ps
   * - final hold WNS (fast)
     - +5.1 ps
     - +4.8 ps
     - +5.1 ps
   * - cells
     - 99,922
     - 99,369
     - 99,370
   * - core_clk insertion (slow), spread at the registers
     - 331.3 ps (321.3 to 346.7)
     - 
     - 360.4 ps (349.4 to 372.8)
   * - router markers
     - 0
     - 0
     - 0

Removing the edge rows moved the placement, and the tree came out 29 ps
deeper at the tree stage than route_05's (375.4 against 345.9 ps at the slow
corner) and took 2.5 times the hold buffers there. We have not traced why a
placement this close to route_05's gives so different a tree. The setup that
route_06 loses against route_05 (31.0 against 46.2 ps) goes with it.

Checks of route_06
------------------

All from ``make`` on the working tree of commit ``b647347``:

::

    overlap    ok   OVERLAP shape of 81587.425 um2 against the L of 81587.425 um2, 0.000 um2 apart
    outline    ok   0 of the abstract's shapes and the DEF's 35713 supply wires reach past the L
    abstract check: PASS
    check_timing_model: pass    (1,892 port checks a corner, outputs within 1.36 ps)
    bound slow setup worst 199.6 ps at u_chunk_buffers.g_sram[18].u_sram.u_macro/rd_out[27]
    bound fast hold worst 13.2 ps at u_chunk_buffers.g_sram[14].u_sram.u_macro/ce_in
    macro_bound PASS
    scan_enable: fast    hold  endpoints 30249 of 30249, clock gates 391 of 391, worst slack 65.5 ps
    scan_enable: tree 1097 cells, depth 2 to 18 cells, 30249 SE pins reached
    check_power_feed: pass, signoff/cavern_mts.feed.toml is the 100 um feed

The same check on the release 1.0 abstract fails twice, with no overlap shape
and 263 shapes past the L (the 108 strap pins of the abstract and 155 supply
wires of the DEF). In trial 2 the timing model check failed once, on
``scan_out[13]``, whose view gave 2.06 ps more late slack at the slow corner
than the routed netlist, against the 2 ps allowed for outputs. That output's
wire from the last flop of chain 13 to its pin was long in that placement, and
the view does not count a port wire's own delay. It passes on route_06 (at
most 1.36 ps), but an output whose last register lies far from its pin can
fail it again on a later layout.

Not done: the first rows were removed only on the south and north edges. The
west and east edges and the notch carry no rail across the outline, since the
rails run east and west and end with the rows.
