First full synthesis
====================

We synthesized the whole RTL at ``SORT_BLOCK = 16`` with ``make synth``, against
``constraints/func.sdc`` at the slow corner (SS, 0.63 V, 100 C), with LVT cells
and SLVT allowed. Every RTL register keeps its own flop and polarity. The same
script was run once more at ``SORT_BLOCK = 8`` into a scratch folder, to give
the plan's rule for the block size its first figures. That netlist was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - SORT_BLOCK 16
     - SORT_BLOCK 8
   * - instances
     - 87,665
     - 55,524
   * - instances without buffers and ties
     - 87,387
     - 55,289
   * - flops
     - 29,858
     - 20,136
   * - inverters
     - 21,515
     - 12,838
   * - clock gates (instantiated and inferred)
     - 391 (210 and 181)
     - 350 (170 and 180)
   * - SLVT share of instances
     - 3.5%
     - 2.9%
   * - cell area without the 24 macros
     - 14,381 um²
     - 9,469 um²
   * - setup slack on core_clk by the layout estimate
     - +4 ps
     - +3 ps

What we learned
---------------

The count is 7% above the 82,000 that the plan estimates in its section Units.
Most of the difference is inverters. ASAP7 flops have only ``QN``, and with the
polarity held to the RTL nearly every register output needs an inverter (0.7 per
flop here). We keep the polarity, because equivalence and sign-off pair
registers by name and value.

Adding the 11,000 cells that the plan expects the flow to add before repair
gives a projected placed count of about 98,700 at 16 and 66,500 at 8. Size 16 is
nearer 85,000, so we go on with 16 until the first placement gives the real
additions.

With every flop counted as ``SDFHx1`` (0.0729 um² more each) the cells need
16,558 um² before taps, against the 16,400 um² with taps that the plan's section
Floorplan sizes the outline from. The outline should be checked against this at
the first placement.

The tightest paths are in the merger. The worst runs from a way's head register
to its stored state (4 ps), and the next from one tree node's head to the clock
gate enable of the next node (5 ps). The trace input's read pointer into an
inferred clock gate and a bitonic stage follow with 7 ps each. The
estimate assumes that the layout buffers 74 nets with 20 to 54 register loads
each. Timing without that buffering shows -95 ps, which placement repair has to
recover.

The 181 inferred clock gates come out with ``SE`` tied low. The scan step must
connect them to ``scan_en``, or their registers will not shift.

Checks
------

The netlist was proved equal to the synthesis sources (``make synth-equiv``, 30
seconds). That proof runs with free register pairing, with an ``x`` of the RTL
(case items without a default) free to take any value, and without the glitch
and crossing guards. It does not cover the cell view of ``mts_clock_gate``
against ``rtl/mts_clock_gate.v``.

The early sign-off run on this netlist passed the lock, exception and
constrained checks in both modes. The SDC check failed on port drivers, loads
and the shift-mode port budgets, because the sign-off configuration gives no
``[[timing.port]]`` values for them yet. With an entry for all ports (input 0.29
ns, output 0.32 ns, driver ``BUFx4_ASAP7_75t_L``, 5 fF) in a trial copy of the
configuration, every check of the early run passed.

Hold was not timed, since synthesis does not time it. The log excerpt is in
``tools/logs/synth_01.log``.