Cavern-MTS hand-off
===================

Cavern-MTS is a hard block on ASAP7 with the metal stack cut to M7. Its outline is an L whose north-east quarter is left to the hash engine. ``make handoff`` writes the views below into ``build/cavern_mts/handoff``, and this note is copied there as ``README.rst``. Ports, outline and timing budgets are described in Cavern-MTS integration. Every file comes from the finished layout of the same run, and a new layout replaces them all.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - file
     - corner, mode
     - content
   * - ``cavern_mts.gds``
     - 
     - the finished layout merged with the layouts of the ASAP7 cells. The 24 ``fakeram_256x128`` are empty cells, because the kit has no layout for them
   * - ``cavern_mts.lef``
     - 
     - abstract with the block's bounding box as ``SIZE`` and the L as a polygon on the ``OVERLAP`` layer, the signal pins on M4 (west edge) and M5 (north and south edges), the supply pins on the M7 straps, and obstructions over the L on every layer in use. No shape reaches past the L
   * - ``cavern_mts.v``
     - 
     - the routed netlist without fill and tap cells
   * - ``cavern_mts_slow.lib``
     - SS, 0.63 V, 100 C, ``func``
     - timing model of the routed block
   * - ``cavern_mts_typical.lib``
     - TT, 0.70 V, 25 C, ``func``
     - timing model of the routed block
   * - ``cavern_mts_fast.lib``
     - FF, 0.77 V, 0 C, ``func``
     - timing model of the routed block
   * - ``cavern_mts_slow.spef``, ``cavern_mts_typical.spef``, ``cavern_mts_fast.spef``
     - each corner
     - parasitics of the routed netlist. The kit has one set of extraction rules, so the three files hold the same extraction
   * - ``cavern_mts_func.sdc``
     - ``func``
     - the constraints as signed off, with propagated clocks
   * - ``cavern_mts_shift.sdc``
     - ``shift``
     - the constraints as signed off, with propagated clocks
   * - ``restrict_layers.tcl``
     - 
     - makes the platform with the stack cut to M7 (see Layer restriction)

Release 1.4
-----------

Release 1.4 changes the function in metal only, on release 1.3's layout (see Cavern-MTS interface, section Trace input, and ``eco/README.rst``), and sign-off run 10 signed it off. Its hand-off is written by ``make eco-handoff`` into ``build/eco/handoff``, with the same file names, and its final DEF is ``build/eco/final.def``. These files are new: the GDS, the final DEF, the routed netlist, the three SPEF files and the three timing views. The change moves no cell and no pin, so the LEF abstract, the pins and their order, both SDC files and ``restrict_layers.tcl`` are release 1.3's, copied unchanged (the same SHA-256 in the build of run 10). The SHA-256 of the new DEF and GDS are in ``runs/signoff_10.sha256``. The views change slightly even at ports that the change does not reach, because the new wires add coupling to the nets beside them (the first load point of one output table of the slow view moved from 1.43 to 1.56 fF). ``make eco-checks`` runs the spare check and the three checks below on this hand-off.

Constraints
-----------

Each SDC is written by the layout tool after routing, with the clock trees in place, from the project's constraints of that mode. It needs no other file and no variable of the flow. It reads at every corner with the netlist and the kit's cells, because the driving cells name no library. Port budgets count from the mean clock arrival at the registers. The SDC gives each such budget against one register clock pin (``-reference_pin``) whose arrival lies nearest that mean at the slow and the fast corner, so the pins named belong to this netlist.

Timing models
-------------

Each view is written in a session of its own, with only its corner's cells loaded, from the ``func`` constraints without their driving cells. The top level adds its own drivers. The views carry the block's clock trees and its derates (5% on cells and nets, 10% on the SRAM macros), so a top level that derates its cells should leave the block's instance out. The tool leaves the derates out of the clock-to-output arcs, and ``flow/views.tcl`` scales those arcs by the late and early derates afterwards. It also gives each header its corner's process, voltage and temperature, which the tool writes as 0.70 V and 25 C at every corner.

The port tables are then timed again on the routed port nets, in the same session. The tool times each input's wire for a step at the port, so a slow edge made setup up to 3.9 ps optimistic on the longest input nets (``ahb_hwdata[19]``, 18.4 fF of wire, at 40 ps and at every corner). It times each output's wire only at a few loads from its driver's own table, and the delay bends between those points because the wire's resistance shields the outside load. With 5 fF outside, ``m_axis_row_tdata[1]`` (22.6 fF of wire behind an INVx2) came out 1.86 ps early at SS. So every column of an input's setup and hold tables takes the routed change of slack at that slew, and every output table is timed at its own points and at more loads 2.5 to 10 fF apart, up to its last point. The clock port's wire needed nothing, because every arc starts at the clock pin, and the views agree with the routed block at clock slews of 0 and 40 ps. A table is timed again only where the routed time at the net's own load lies within 1 ps of the view, which shows that both count from the same edge and derate.

The bounds on the reset pins are not in the views. ``core_rst_n`` and ``fabric_rst_n`` are bounded by 714 ps and 2 ns without clock latency, while the views give each an ordinary setup arc against its clock. There is no ``shift`` view, so the top level times the scan ports in ``shift`` from the netlist, the SPEF and ``cavern_mts_shift.sdc``.

``make check_timing_model`` compares every port of each view with the routed netlist and its SPEF, timed by the same tool with every port delay counted from the clock's edge at the port. For each edge at the port it compares the worst setup and hold slack of every input and the late and early slack of every output, within these limits.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - ports
     - view may give more slack by
     - view may give less slack by
     - reason
   * - inputs
     - 0.5 ps
     - 10 ps
     - both sides propagate the input through its net, so they agree to the rounding of the tables. Less slack in the view hides no fault at the top level
   * - outputs
     - 2 ps
     - 2 ps
     - the view is timed on the port net at its table's load points and interpolates between them

The check passes with 1,892 port checks at each corner. The next table gives the largest differences (view minus routed slack) on release 1.3's layout (route_09, the layout of sign-off run 8), and on release 1.2's layout (route_07) with the views written before the port tables were timed again.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - setup
     - hold
     - late output
     - early output
   * - slow, route_09
     - -0.06 ps
     - -0.01 ps
     - -0.19 ps (``m_axis_row_tdata[0]``)
     - +0.16 ps (``m_axis_row_tdata[0]``)
   * - typical, route_09
     - -0.05 ps
     - -0.01 ps
     - +0.10 ps (``m_axis_row_tdata[60]``)
     - -0.12 ps (``m_axis_row_tdata[60]``)
   * - fast, route_09
     - -0.05 ps
     - +0.01 ps
     - +0.13 ps (``m_axis_row_tdata[60]``)
     - -0.15 ps (``m_axis_row_tdata[60]``)
   * - slow, route_07, old views
     - -0.02 ps
     - -0.01 ps
     - +1.86 ps (``m_axis_row_tdata[1]``)
     - -1.64 ps (``m_axis_row_tdata[1]``)
   * - typical, route_07, old views
     - -0.02 ps
     - +0.01 ps
     - +0.62 ps (``m_axis_row_tdata[1]``)
     - -0.70 ps (``m_axis_row_tdata[1]``)
   * - fast, route_07, old views
     - -0.02 ps
     - +0.01 ps
     - -0.49 ps (``scan_out[1]``)
     - -0.51 ps (``m_axis_row_tdata[152]``)

The check itself drives every input with a step and loads every output with 5 fF. The same comparison was run by hand with other inputs on route_07, with the old views and with views whose port tables were timed again, and gave these largest differences over the three corners. It was not repeated on route_09.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - condition
     - before
     - after
   * - outputs loaded with 10 fF
     - +2.07 ps, late (``m_axis_row_tdata[1]``, SS)
     - -0.10 ps, late (``m_axis_row_tdata[26]``, SS)
   * - outputs loaded with 20 fF
     - +1.49 ps, late (``m_axis_row_tdata[61]``, SS)
     - +0.02 ps
   * - inputs with a 40 ps edge
     - +3.87 ps, setup (``ahb_hwdata[19]``, TT and FF)
     - -0.02 ps, setup
   * - inputs with a 100 ps edge
     - +5.89 ps, setup (``ahb_hwdata[19]``, SS)
     - +0.51 ps, setup (``ahb_hwdata[19]``, SS)
   * - clock ports with a 40 ps edge
     - +1.86 ps, late (``m_axis_row_tdata[1]``, SS)
     - +0.10 ps, late (``scan_out[4]``, SS)

The remaining differences are listed here, because the check does not see them:

- At 100 ps the input slew lies between the table's points at 80 and 160 ps, and setup comes out up to 0.51 ps optimistic at SS. The slew axis is the tool's own.
- An output loaded past its ``max_capacitance`` lies beyond the table, and the view extrapolates (1.9 ps at 100 fF on ``m_axis_row_tdata[159]``).
- Each input's pin capacitance is the whole port net as one load. A top-level driver sees it without the wire's resistance, so it comes out slower than in the block's own timing. With a BUFx4 at every data input, setup in the views was up to 9.1 ps pessimistic and hold up to 6.6 ps optimistic (``ahb_hwdata[19]``, SS). With one at each clock port as well, the early outputs were up to 3.8 ps optimistic (``ahb_hrdata[12]``, SS). A Liberty pin has one capacitance, so the views cannot hold this. The top level should therefore time the block's input nets from the SPEF, or allow 7 ps of hold at those inputs.

Estimates
---------

The SRAM macro has a typical view only, and the slow and fast corners use it with a 10% derate. These parts of the hand-off therefore rest on that view and are estimates:

- every path into and out of a macro when the block is timed at the slow or fast corner from the netlist, the SPEF and either SDC
- the minimum period of ``core_clk`` in ``cavern_mts_slow.lib`` and ``cavern_mts_fast.lib`` whenever the block's worst internal path runs through a macro
- hold at the macro inputs at the fast corner, which rests on the macro's 50 ps of input hold

``make macro_bound`` bounds the first and the last. It measures how much slower at SS and faster at FF than at TT the kit's cells next to the macros are, at the input slew and load that each of their arcs has in the routed block. These are the port registers and inverters that drive the macro inputs and the buffers on the read data. The largest SS ratio and the smallest FF ratio then scale the macro's clock to ``rd_out``, its output transition and its setup time. Its hold time is divided by the FF ratio, so that it grows at FF as well, because the typical view does not tell which way it moves and the kit's scan flops have more hold at FF than at TT. Every macro path of the routed block is then timed again with the scaled view in place of the typical one, and the macro takes the 5% derate of the cells, since its own extra 5% stood for the missing corner. The views and constraints of the hand-off do not change. The target fails on a negative setup slack and on a hold slack under 6 ps, the top level's share (Cavern-MTS integration, section Timing views).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - route_09
     - typical view
     - slow bound (SS)
     - fast bound (FF)
   * - delay ratio taken (measured range)
     - 
     - 1.499 (1.289 to 1.499)
     - 0.717 (0.717 to 0.817)
   * - clock to ``rd_out``
     - 218.0 ps
     - 326.9 ps
     - 156.4 ps
   * - setup, hold
     - 50.0 ps, 50.0 ps
     - setup 75.0 ps
     - hold 69.7 ps
   * - derate on the macro
     - 10%
     - 5%
     - 5%

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - macro pins (route_09)
     - SS setup, sign-off view
     - SS setup, bound
     - FF hold, sign-off view
     - FF hold, bound
   * - address
     - +365.5 ps
     - +340.5 ps
     - +35.8 ps
     - +16.1 ps
   * - enables
     - +333.9 ps
     - +308.9 ps
     - +36.7 ps
     - +17.0 ps
   * - write data
     - +285.4 ps
     - +260.4 ps
     - +43.6 ps
     - +23.9 ps
   * - read data
     - +337.9 ps
     - +231.4 ps
     - +97.9 ps
     - +49.9 ps

Every macro path of route_09 meets the bound, with at least 6 ps of hold. The worst setup slack at SS is +231.4 ps, on the read data of ``g_sram[19]``, and the worst hold slack at FF is +16.1 ps, at ``addr_in[3]`` of ``g_sram[15]``. Each SRAM clock is now asked to lead its port registers by 115 ps at the slow corner, and the least lead at FF is 59.8 ps. Route_07, asked for 100 ps, led by 46.7 ps at the least and kept +3.6 ps at ``ce_in`` of ``g_sram[15]``. The minimum periods in the slow and fast views still use the typical view. The read delay of the view does not grow with its load, which a real macro's would, so the read bound holds only as far as the flat table does (run macro_bound_01).

No port arc of the views passes through a macro, because every port is registered next to its pin. The typical view and the GDS do not depend on the estimate, but the GDS has no layout inside the macros.

Leakage is given at each corner by Vt class. ``make leakage`` reads the final database and its SPEF once for each corner, with only that corner's cells and the macro's view loaded, and writes ``build/cavern_mts/reports/leakage.txt``. The figures below are those of release 1.3's layout (route_09), read with that report. Other covers the fill and tap cells, which have no power view.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - class (route_09)
     - cells
     - area
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - LVT
     - 83,997
     - 16,062 um²
     - 1.226 mW
     - 0.126 mW
     - 0.068 mW
   * - SLVT
     - 11,014
     - 1,228 um²
     - 0.720 mW
     - 0.118 mW
     - 0.076 mW
   * - macros
     - 24
     - 33,708 um²
     - 3.094 mW
     - 3.094 mW
     - 3.094 mW
   * - other
     - 975,349
     - 28,030 um²
     - 0
     - 0
     - 0
   * - total
     - 1,070,384
     - 79,028 um²
     - 5.040 mW
     - 3.337 mW
     - 3.237 mW

SS is the worst corner. The SLVT cells are 11.6% of the standard cells and 7% of their area, but they give 37% of the standard cells' leakage at SS and half of it at TT. The LVT and SLVT rows include the 1,008 spare cells. The macro rows are estimates, because the macro's typical view (128.9 uW each) serves every corner, while the kit's cells leak eight times as much at SS as at TT. The cells' figures are the Liberty's leakage by state at the timer's default signal probability of one half, not at the workload's activity.

Moving SLVT cells back to LVT where 25 ps of setup stays at every corner (``make leakage_trial``, on a copy) took 10,096 of them to LVT on route_09 and the SS total to 4.599 mW, 8.7% less. On route_07 the same recovery gave 8.5% (run leakage_01). It was to be kept only for a tenth or more, so route_09 keeps its cells. Swapping every SLVT cell outside the clock tree, with no regard to slack, gave 10.2% on route_07, so a tenth cannot be reached without giving up setup below the flow's aim.

Layer restriction
-----------------

``restrict_layers.tcl`` copies the ASAP7 platform of OpenROAD-flow-scripts without the layers above M7 (V7, M8, V8, M9, V9 and Pad), so that the top level routes on the same stack. It removes them from the technology LEF, the track and RC settings and the KLayout technology, and it stops unless M1 to M7 remain. It also defines the ``OVERLAP`` layer, which the kit's technology LEF leaves commented out, so that the abstract's overlap shape can be read. It runs in ``tclsh``::

    tclsh restrict_layers.tcl $FLOW_HOME/platforms/asap7 build/platform/asap7_m7

The copy is made beside the target and replaces it only once it has passed, and the file ``SOURCE`` in the copy names the removed layers. The flow reads the copy's LEF, Liberty, cell layouts, track and RC settings, extraction rules and KLayout technology. The copy's layer colours, DRC deck and LibreLane settings still name the upper layers, and no step of the flow reads them.

Checks
------

``make handoff_checks`` runs three checks on the hand-off. Each was seen to fail on a hand-edited copy of its input, as listed. All three pass on the hand-off of route_09, in the project's build and in the clean build of sign-off run 8, and on the hand-off of release 1.4's change (``make eco-checks``).

.. list-table::
   :header-rows: 1
   :widths: 20 34 26 20

   * - target
     - checks
     - seen to fail on
     - result on route_09
   * - ``check_abstract``
     - ``SIZE`` against the outline, obstructions over the whole L on M1 to M7, nothing inside the notch on any layer, an ``OVERLAP`` shape equal to the L, no pin, obstruction or supply wire of the routed DEF past the L, each signal pin on its edge and layer and each port with a pin, the supply pins equal to the M7 straps of the routed DEF, no layer above M7
     - a copy of the LEF with six edits, one for each of the first checks, the earlier abstract, whose obstructions listed the block's shapes one by one and left 2,300 to 29,800 um² of the L open on each layer, and the abstract of release 1.0, which has no overlap shape and whose 108 strap pins, with 155 supply wires of its DEF, reach past the L
     - 674 signal pins (326 west, 259 south, 89 north) and 54 straps each of VDD and VSS, the overlap shape equal to the L, nothing in the notch or past the L
   * - ``check_timing_model``
     - each view against the routed netlist, as above, each view's header against its corner's cells, and each SDC read at each corner
     - a copy of the slow view with one setup value 5 ps lower and 0.70 V in its header, a copy of the slow view with the late rising arc of ``m_axis_row_tdata[1]`` 3 ps later (late -3.00 ps, one fault), the earlier views without the scaling of their clock-to-output arcs, and the earlier SDC, whose driving cells named the slow library
     - 1,892 port checks a corner within the limits above, and each header with its corner's conditions
   * - ``check_layer_restriction``
     - the platform's routing layers and every file of the platform that the flow reads, the routed DEF, the LEF and the GDS, for any layer above M7
     - a copy of the platform with V7 and M8 in the technology LEF and an RC value for M8, a copy of the DEF with one M8 strap, and a copy of the GDS with one M8 shape
     - routing layers M1 to M7, and no upper layer in the 137 platform files that the flow reads, the DEF, the LEF or the GDS

The standard cells' own layouts in the platform are checked only where the merged GDS uses them.
