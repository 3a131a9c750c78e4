Sign-off run 5, release 1.1
===========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``b647347``, beside the project's own checkout, with ``build/`` empty. The
target rebuilt synthesis, the whole flow to GDS and the hand-off views, ran
the own checks (every hand-off check, ``macro_bound``, ``check_final``,
``check_scan_enable``, ``check_power_feed``, ``xcheck``, ``model``) and then
the sign-off command. It took 85 minutes, with a second sign-off run and the
layout runs of the area job on the machine at the same time. Verdict:
SIGNOFF PASS, 28 checks passed and none failed or stayed open. The figures
went to ``runs/signoff.csv``.

The layout is route_06. Its stage summaries equal, line for line, those of
the working tree's build of the same commit (setup +31.0 ps, hold +5.1 ps,
99,370 cells). IR is judged for the first time at the feed points of
``signoff/cavern_mts.feed.toml``, 135 a rail every 100 um along each M7 strap
(run feed_01), in place of the whole length of every strap.

::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed    (26 of 30 caught, 86.7%; control 18 of 20, 90%)
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.038689 ns, u_merger.g_leaf[2].u_node.head_q[0] to
                          u_merger.g_inner[5].u_node.head_q[70]/D
            hold/func/FF  0.003638 ns, u_continuity.stage1_time_gap[25] to
                          u_continuity.row_limbs[25]/D
    PASS  ir           2 of 2 items passed
            drop/VDD 1.5969 % (at most 3), 11.2 mV at clkbuf_6_14__f_core_clk (270.756, 108.81)
            drop/VSS 1.6147 % (at most 3), 11.3 mV at clkbuf_leaf_18_core_clk (242.892, 92.34)
            note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
    PASS  power        total 234.6 mW, 214.0 mW of it in the macros
    PASS  routing      0 router violations
    PASS  drc          0 violations (144,355 stock markers in 14 rules, not judged)
    SIGNOFF PASS cavern_mts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (release 1.0, route_05)
     - run 5 (release 1.1, route_06)
   * - setup, func SS
     - +50.4 ps
     - +38.7 ps
   * - hold, func FF
     - +2.0 ps
     - +3.6 ps
   * - IR drop, VDD / VSS
     - 0.61% / 0.69% (whole straps)
     - 1.60% / 1.61% (100 um feed)
   * - power on the workload run
     - 233.8 mW
     - 234.6 mW
   * - core_clk mean arrival, SS / TT / FF
     - 333.9 / 254.9 / 210.4 ps
     - 363.7 / 278.0 / 229.2 ps
   * - core_clk skew (SS), clock slew
     - 25.4 ps, 30.4 ps
     - 24.7 ps, 31.2 ps
   * - placed instances
     - 99,922
     - 99,370
   * - wire length
     - 1,550,188 um
     - 1,533,917 um
   * - wire capacitance
     - 261.6 pF
     - 259.1 pF
   * - mutants, coverage
     - 86.7% / 90%, 100% / 100%
     - 86.7% / 90%, 100% / 100%
   * - chunk time
     - 6,224 cycles
     - 6,224 cycles

The die stays at 108,751 um² inside its goal. The core area that sign-off
reports fell to 108,564 um² (313.74 um high), because the rows on the south
and north edges are no longer there. The worst setup path is again a head of
the merge tree into a head two levels up, and sign-off reads 7.7 ps more
slack on it than the flow (+38.7 against +31.0 ps). The worst hold end, at
+3.6 ps, is a register-to-register path of the continuity generator.

Not run here: the feed study's other pitches on route_06 (they were run on
route_05), and dynamic drop.
