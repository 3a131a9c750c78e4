Cavern-MTS integration
======================

Cavern-MTS sorts a zkVM memory trace one chunk at a time and returns one checked row per record. It is a hard block, built flat on ASAP7 with the metal stack cut to M7, and the accelerator carries eight copies of it beside the NTT and hash engines. Every signal port is registered next to its pin, which keeps the paths at the block edge short. The ports, registers and protocols are specified in Cavern-MTS interface.

Figures name the run that made them, by the names of the project's run table. Run route_05 is the layout on the present outline. Sign-off run 3 rebuilt it from a clean clone of commit ``bbee7c1``, with the same flow figures, and judged it with the older testbench (mutant bar open at 83.3%). Sign-off run 4, release 1.0, rebuilt it again from a clean clone of commit ``50229d6`` with the same stage figures and ended in SIGNOFF PASS with the new testbench (mutants 86.7%). Its physical figures are those of run 3, which this page quotes. The project's own instance target stays open (see Open items).

Outline
-------

The outline is an L whose north-east quarter is left to the hash engine. The sizes below are those of the layout settings at commit ``bbf6f6c``, which resized the box to 62% of the L, and of route_05, which was built on them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - bounding box
     - 346.032 by 314.28 um (108,751 um², 1.10:1)
   * - notch, for the hash engine
     - x above 173.016 um and y above 157.28 um (173.016 by 157.0 um)
   * - west leg
     - 173.016 by 314.28 um
   * - south-east leg
     - 173.016 by 157.28 um
   * - L
     - 81,587 um²
   * - SRAM macros
     - 24 ``fakeram_256x128``, 16.72 by 84 um, in three tiers of eight
   * - routing layers
     - M1 to M7

Tier A stands along the north edge of the west leg, tier B along its south edge and tier C along the south edge of the south-east leg, abutting tier B. Each tier is 173.0 um long and has four channels of about 9.8 um between its macros. The logic fills the band between the tiers, from y = 84 um up to 230.28 um in the west leg and up to the notch in the south-east leg. With the 16,890 um² of cells and taps that route_05 has after the scan swap and 33,708 um² of macros, this L is at 62.02%, the utilization that the specification sizes the outline for. Sign-off run 3 measured the die at 108,751 um², inside its goal of 107,900 to 109,700 um².

In our database the notch carries a placement blockage and an obstruction on each layer, which keep our cells and wires out. The abstract written by the flow from commit ``28d48b4`` on blocks both legs of the L on M1 to M7 and leaves the notch free on all layers. The abstract of route_05 still gives the bounding box as the block's ``SIZE`` and has no ``OVERLAP`` shape for the L. A top-level placer that checks overlaps will therefore see the hash engine overlap the block, and the notch corner (173.016, 157.28) must be given to the top-level tools as an allowed overlap. The abstract also has no ``SYMMETRY`` statement, and the block is placed as drawn, with the notch at its north-east corner.

Nothing can route over the block. The product's stack ends at M7, and the block uses all of M1 to M7 for its wiring and grid, so top-level wires go around the L.

Pins
----

The north and south pins are set one per track step from the given start, in dictionary order of the port names. ``ahb_haddr[0]`` and ``m_axis_row_tdata[0]`` come first, ``irq`` and ``m_axis_row_tvalid`` last. The west pins are spread by the pin placer inside their range, and their order and exact positions change from run to run. Take each pin's position from the abstract of the delivered run. The rules below are those of commit ``bbf6f6c``, and the spans (pin centres) are read off the abstract of route_05.

.. list-table::
   :header-rows: 1
   :widths: 9 7 34 7 25 18

   * - edge
     - layer
     - ports
     - pins
     - track step and start
     - span (route_05)
   * - west
     - M4
     - ``s_axis_trace_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 326
     - chosen by the pin placer within y = 92 to 221 um (0.096 um or more apart in route_05)
     - y = 92.17 to 220.91 um
   * - south
     - M5
     - ``m_axis_row_*``
     - 259
     - every 8th track (0.384 um) from x = 173 um
     - x = 173.20 to 272.27 um
   * - north
     - M5
     - ``ahb_*``, ``irq``, ``fabric_clk``, ``fabric_rst_n``
     - 89
     - every 4th track (0.192 um) from x = 70 um
     - x = 70.09 to 86.99 um, at y = 314.28 um
   * - all
     - M7
     - ``VDD``, ``VSS``
     - 54 each
     - see Supply
     -

The south and north pins lie on M5 above tiers C and A, whose macros block only M1 to M4. The row pins stand on every eighth track because at every fourth their 258 wires overflowed M2 where they meet the logic at the top edge of the tiers (in a first try of route_01 and of route_02).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 16 14 34

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
     - pin
     - mean arrival at the registers, SS / TT / FF (sign-off run 3)
   * - ``core_clk``
     - 714 ps (1.40 GHz)
     - 10 ns
     - 21 ps, 8 ps
     - west, M4
     - 333.9 / 254.9 / 210.4 ps
   * - ``fabric_clk``
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps
     - north, M5
     - 149.7 / 111.1 / 89.8 ps

The two clocks are asynchronous to each other, and all crossings between them lie inside the block. Sign-off run 3 measured 25.4 ps of skew on ``core_clk`` at the slow corner, and at most 30.4 ps of slew at the register clock pins at the typical corner. The port registers lie close to the mean arrival at every corner, within 11.0 ps for ``core_clk`` and 1.7 ps for ``fabric_clk`` (sign-off run 3), against the 5% of the period that sign-off allows.

The port budgets count from the mean arrival at the registers, not from the clock pin. The top level must therefore deliver each clock to the block's pin earlier than to the partner registers by about that insertion, so that both see the same edge. For example, the slow view of route_05 has ``m_axis_row_tvalid`` change at its pin 506 to 545 ps after the edge at ``core_clk`` at the lightest load of its table (late arcs). With the mean arrival of 333.9 ps at the slow corner (sign-off run 3), that is about 170 to 210 ps after the edge at the registers, inside the 394 ps that the 320 ps output budget leaves.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized in its clock domain and needs that clock running during the reset. A reset takes hold at the third rising edge after the pin falls and ends at the third rising edge after it rises. The top level may assert and release either pin at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - pin
     - minimum low time
     - also resets
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (2.86 ns)
     - the trace source and the row sink, which must share the pin
   * - ``fabric_rst_n``
     - 6 ``fabric_clk`` cycles (12 ns)
     - the AHB-Lite master, which must drive ``htrans`` IDLE while the pin is low

When both pins are pulsed together, the longer of the two times applies in each domain. What each reset clears and how the handshakes recover are given in Cavern-MTS interface, section Resets.

Port budgets
------------

The budgets are the specification's. They count from the mean arrival of the clock at the block's registers (see Clocks), not from the clock pin. The stream and register figures of the reason column are worked out in Cavern-MTS plan, section Timing budget. An input budget is the latest (and earliest) time after that edge at which the top level may change the pin. An output budget is the time that the top level needs from the pin to its capturing register, setup included, and its minimum of 0 means that this register may need no hold time past the edge. The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - ports
     - clock
     - input max / min
     - output max / min
     - reason
   * - ``s_axis_trace_tvalid``, ``tdata``, ``tkeep``, ``tlast`` and ``m_axis_row_tready``
     - ``core_clk``
     - 290 / 0 ps
     -
     - the block keeps about 370 ps for the input buffer and the wire to its first flop (estimate)
   * - ``s_axis_trace_tready`` and ``m_axis_row_tvalid``, ``tdata``, ``tlast``
     - ``core_clk``
     -
     - 320 / 0 ps
     - the block keeps about 285 ps for clock to output, wire and output buffer (estimate)
   * - ``ahb_*`` inputs, and the outputs ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp`` and ``irq``
     - ``fabric_clk``
     - 1.0 ns / 0
     - 1.0 ns / 0
     - half of the 2.0 ns cycle to each side, which leaves about 0.9 ns for the small register logic
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 290 / 0 ps
     - 320 / 0 ps
     - a chain takes the budgets of its clock's interface, in both modes
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``
     - 1.0 ns / 0
     - 1.0 ns / 0
     - as above
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - at most 714 ps and 2.0 ns to the first synchronizer stage
     -
     - asynchronous, so only the wire to the synchronizer is bounded, to one cycle of its clock, and hold is not checked
   * - ``scan_en``
     - none
     - not timed
     -
     - static in each mode, held low in ``func`` and high in ``shift`` by case analysis

Supply
------

The supply pins are the M7 straps of the block's mesh, 0.544 um wide, with VDD and VSS in pairs 6.4 um apart (VSS centred at x = 1.60 + 6.4k um and VDD at x = 2.24 + 6.4k um, for k = 0 to 53). In the west leg 27 pairs run the full height. In the south-east leg 27 pairs run from the south edge to just short of the notch (y = 157.21 um in route_05). In the abstract and the final DEF of route_05 all straps reach 9 nm past the south edge (y = -0.009 um), and those of the west leg as far past the north edge (y = 314.289 um), which a strict boundary check at the top level will flag. No lower layer is a pin, and the top level must not connect to the grid anywhere else.

The specification allows a static drop of 3% of the typical supply on each rail, 21 mV of 0.7 V. Sign-off run 3 found 0.61% (4.3 mV) on VDD and 0.69% (4.8 mV) on VSS, with 5 mW for each of the 24 macros and the activity of the workload run. That analysis feeds every M7 strap along its whole length, so these figures are the block's share. The top level holds the rest, 2.39% (16.7 mV) on VDD and 2.31% (16.2 mV) on VSS, from its supply to all points of the straps.

The straps must therefore be fed along their length, not only at their ends. With no layer above M7, the top level cannot reach the straps from above with a grid of its own, and how they are to be fed along their length is not settled (see Open items). A rough estimate shows why end feeding is not enough. With the flow's RC table for M7 (12.5 ohm per um of minimum-width wire, or about 0.74 ohm per um of strap) and the 334 mA that the block draws on the workload run at 0.7 V, a west-leg strap fed at both ends alone drops well over 0.1 V at its middle, several times the whole 3%. No run has analysed such a feed.

The block draws 233.8 mW on the workload run at the typical corner, 214.0 mW of it in the macros (sign-off run 3).

Timing views
------------

The Liberty views are models of the routed block in ``func`` mode, one per corner, with the block's clock trees inside their arcs. The SRAM macro has a typical view only, and each corner uses it with a 10% derate instead of the 5% of the cells.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 25 25

   * - view
     - corner
     - supply, temperature
     - ``func`` setup / hold slack
     - ``shift`` setup / hold slack
   * - slow
     - SS
     - 0.63 V, 100 C
     - +50.4 / +16.0 ps
     - +502.6 / +16.0 ps
   * - typical
     - TT
     - 0.70 V, 25 C
     - +179.6 / +9.5 ps
     - +561.3 / +9.5 ps
   * - fast
     - FF
     - 0.77 V, 0 C
     - +215.3 / +2.0 ps
     - +589.4 / +2.0 ps

The slacks are those of sign-off run 3 on the flat layout of route_05. The views carry the block's derates, so a top level that derates its cells should leave the block's instance out. They do not carry the bounds on the reset pins, and there is no ``shift`` view. The top level times the scan ports in ``shift`` from the netlist, the parasitics and the ``shift`` SDC. How closely the views follow the routed netlist is given in Cavern-MTS hand-off, section Timing models. The kit has a single set of extraction rules, and sign-off found the same 261.6 pF of wire capacitance at each corner (sign-off run 3).

Because the ports are registered next to their pins, no arc of the views passes through a macro. The following rest on the typical-only SRAM view and are estimates:

- the internal paths into and out of the macros at the slow and fast corners, including the crossbar and the read registers placed near it
- hold at the macro inputs, met by building each macro clock early, 52 to 64 ps ahead of its port registers at the fast corner (route_05), against the 40 ps that the view's 50 ps of input hold asks for
- the 214 mW of macro power, which is the specification's 5 mW a macro, and the drop figures under Supply that use it

Sign-off run 3 did not judge SRAM timing beyond the typical-only view.

Scan
----

Scan is full, with 16 chains stitched after global placement. Since commit ``86941c0`` a chain runs through the flops of one clock gate before it moves to the next, and route_05 is stitched that way. The chains shift with ``scan_en`` high and both clocks at 100 MHz. Chains 0 to 14 hold the ``core_clk`` flops and chain 15 the ``fabric_clk`` flops, so no chain crosses a domain. All scan ports are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - flops (route_05)
     - output
   * - 0 to 13
     - ``core_clk``
     - 1,977 each
     - inverted
   * - 14
     - ``core_clk``
     - 1,971
     - inverted
   * - 15
     - ``fabric_clk``
     - 209
     - inverted

The scan flops (SDFH) have only an inverting output, and each one inverts what it shifts. A chain of odd length returns its input inverted and a chain of even length returns it unchanged. All 16 chains of route_05 are odd. The lengths come from the chain report of each layout and can change with the next one, and the netlist holds the order. A full load of route_05 takes 1,977 shift cycles, or 19.8 us at 100 MHz. The scan shift simulation of the placed netlist of route_05 passed through every chain, each returning its input inverted.

``scan_en`` reaches 30,249 scan flops and clock gates (route_05) and is not timed in either mode. The tester must let it settle before the first shift edge and before the capture edge. No run gives that settling time.

Hand-off
--------

``make handoff`` writes the files below into ``build/cavern_mts/handoff`` from the finished layout of one run, and removes any other file there. The names are those of the hand-off rules at commit ``28d48b4``. What each file holds, and the checks run on it, are given in Cavern-MTS hand-off, which goes with the files as ``README.rst``. The hand-off of route_05 passes all three of those checks.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - file
     - notes
   * - layout
     - ``cavern_mts.gds``
     - merged with the ASAP7 cell layouts. The 24 macros are empty cells, because the kit has no layout for them
   * - abstract
     - ``cavern_mts.lef``
     - see Outline and Pins
   * - netlist
     - ``cavern_mts.v``
     - without fill and taps
   * - Liberty
     - ``cavern_mts_slow.lib``, ``cavern_mts_typical.lib``, ``cavern_mts_fast.lib``
     - SS, TT and FF, ``func``
   * - parasitics
     - ``cavern_mts_slow.spef``, ``cavern_mts_typical.spef``, ``cavern_mts_fast.spef``
     - one extraction under each corner's name
   * - constraints
     - ``cavern_mts_func.sdc``, ``cavern_mts_shift.sdc``
     - ``func`` and ``shift``, with propagated clocks
   * - layer restriction
     - ``restrict_layers.tcl``
     - run as ``tclsh restrict_layers.tcl SOURCE_PLATFORM TARGET``. It copies the ASAP7 platform without the layers above M7, so that the top level works on the same stack
   * - note
     - ``README.rst``
     - usage of the files above

Open items
----------

- The final layout has 99,922 placed instances (sign-off run 3, layout route_05) against the specification's about 85,000. ``SORT_BLOCK`` stayed at 16 as the nearer of the two sizes. Synthesis of the RTL of ``0e4ca08`` gives 87,726 cells, and the network alone is about 40,000 (Cavern-MTS plan, section Measured size).
- The static drop has not been analysed with the accelerator's real feed of the M7 straps, and the stack leaves no layer above M7 to feed them along their length (see Supply, and Cavern-MTS design review, R26).
