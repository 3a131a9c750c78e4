Sign-off run 11: release 1.5 at 625 ps
======================================

Run 11 is one clean ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit ``8d7de45`` with an empty ``HOME`` and a build folder of its own. The make rebuilt route_16 from the sources (the same final DEF as the flow's own build of route_16), ran the project's own checks and the bench at both periods, and then ran ``signoff run signoff/cavern_mts_1600.toml``. The build and the own checks took 29 minutes (02:24 to 02:53 UTC), and the sign-off 138 minutes (02:53 to 05:11 UTC), with ``.ci/run`` on a clone of ``7f85a42`` running beside it for its first 38 minutes. The exceptions check alone took 61 minutes, against 35 in run 9.

The verdict is SIGNOFF FAIL on one goal: hold reads +5.5 ps at FF against the 6 ps that the configuration asks for the top level's flat timing. Every check passed, including slack at every corner in both modes.

::

    PASS  bench        16 of 16 items passed, 421 s
    PASS  coverage     3 of 3 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  lvs          7 of 7 items passed, 1734 s
    PASS  drc          3 of 3 items passed, 2380 s
    PASS  power        4 of 4 items passed, 2436 s
    PASS  ir           2 of 2 items passed, 3630 s
    PASS  slack        36 of 36 items passed, 3688 s
    PASS  exceptions   3 of 3 items passed, 7363 s
    PASS  routing      6 of 6 items passed, 8260 s
    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL cavern_mts_1600 (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The missed goal and the worst hold path, the same in both modes::

    fail hold_slack_ns | 0.005487 (at least 0.006)
    pass hold/func/FF | 0.005487 ns (at least 0), scan_in[11] to u_bitonic.g_level[3].g_step[0].stage_keys[322]$_DFF_P_/SI

The data path is short (an input buffer and a slew buffer, 52 ps), and the capture register hangs on the network's gated branch, 33.5 ps after the reference. Sign-off counts the port's budget from ``u_trace_in.g_pair[5].odd_key[0]``, the register nearest the mean at both corners, whose clock arrives at 208.9 ps at FF, 18 ps before the mean of 227.2 ps. [Corrected by run hold_02: sign-off picks this register at FF alone, and by the midpoint of its early and late arrival it stands at the mean; 208.9 ps is its early arrival, which every register has some 16 to 18 ps before its midpoint. The flow's hold stage, in the place-and-route tool, picked another register at the mean whose early arrival is 2.1 ps later, and so read the input 2.2 ps better. The sentences below that speak of both corners are wrong.] The flow's hold stage times the fast corner alone, so its reference register is the one nearest the mean at that corner, and it read no hold slack under +7.0 ps. The hold stage took this choice after run hold_01, where a reference picked with both corners loaded read input hold 7.6 ps worse than sign-off. On route_09 the two agreed; on route_16 they do not, and the hold stage's 1 ps over the goal did not cover it. A fix needs the hold stage to judge input ports against sign-off's reference, or a hold aim on input ports that covers the port registers' spread, and then a new layout and a full sign-off, which did not fit in the session. The goal stays open in ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 9)
     - release 1.5 (run 11)
   * - core_clk period
     - 714 ps
     - 625 ps
   * - setup, func SS / hold, worst of both modes and all corners
     - +55.0 / +7.1 ps
     - +8.1 / +5.5 ps
   * - hold at SS and TT
     - 
     - +16.3 and +11.2 ps
   * - slowest output, func SS
     - +140.0 ps (``scan_out[3]``, run 8)
     - +84.5 ps (``scan_out[3]``)
   * - placed instances, cell area
     - 95,011, 17,290 um²
     - 96,572, 17,463 um²
   * - synthesized cells
     - 83,774
     - 83,926
   * - core_clk mean arrival SS / TT / FF, skew at SS
     - 349.9 / 267.4 / 221.1 ps, 25.0 ps
     - 368.9 / 278.0 / 227.2 ps, 44.9 ps
   * - port registers from the mean, core_clk at SS
     - 5.9 ps
     - 14.4 ps (limit 31.25 ps)
   * - power on the workload (macros, leakage)
     - 232.83 mW at 1.40 GHz
     - 249.95 mW at 1.60 GHz (226.78 mW, 3.47 mW)
   * - IR drop, VDD / VSS
     - 1.53% / 1.63%
     - 1.69% (11.8 mV) / 1.89% (13.2 mV)
   * - wire length
     - 1,482,500 um
     - 1,493,690 um
   * - mutants, coverage
     - 86.7% / 90%, 100% / 100%
     - 86.7% / 90%, 100% / 100%
   * - chunk time
     - 6,224 cycles
     - 6,224 cycles

The power check ran the workload at a core clock of 0.626 ns and signs it off at 0.625 ns, as it states. Power and drop rest on the SRAM's typical-only model and are estimates. ``runs/signoff.csv`` holds the run's figures under ``cavern_mts_1600``. The final DEF and GDS have these SHA-256 (``runs/signoff_11.sha256``), and the DEF equals the one of the flow's own build of route_16::

    8d1b722a4de40b590a8813f2bf44772aea010c7f12f5ef061081d57b294bbd66  build/cavern_mts/final.def
    adfccba8b3dfe047cb38824f3deac9182270167848edf6545d53274becf18b97  build/cavern_mts/final.gds

Before the sign-off, the make's own checks passed on that build: ``check_floorplan`` (61.17% of the L after the scan swap), ``check_abstract``, ``check_timing_model`` (0.12 ps at most), the layer checks, ``grid_tracks``, ``scan_sim``, ``macro_bound`` (+92.1 ps setup, +17.5 ps hold), ``check_final`` (96,572 instances, 19.3% SLVT), ``check_scan_enable``, ``check_power_feed``, ``check_spares``, ``xcheck``, the model on all eight case files, and ``make bench`` at 0.625 ns and its register, reset and crossing runs at 0.714 ns.

An earlier clean sign-off of commit ``726aa47`` (route_11) was stopped after its first passing checks (lock to crossings), once route_11's moved west pins had ruled that layout out. It gave no verdict and is not counted.
