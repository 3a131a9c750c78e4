Sign-off run 13: release 1.6 at 625 ps
======================================

Run 13 is one clean ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit ``0eeb1a9`` with an empty ``HOME`` and a build folder of its own. The make rebuilt the layout from the sources with the merge tree's leaf nodes on clock branches of their own (run tree_02), ran the project's own checks and the bench at both periods, and then ran ``signoff run signoff/cavern_mts_1600.toml``, whose configuration now holds two goals: at least +11 ps of setup and at least 6 ps of hold, in every mode and corner. The build and the own checks took 38 minutes (14:44 to about 15:22 UTC; the hold stage 891 s of it), and the sign-off 81 minutes (to 16:43 UTC; its longest check, routing, 4,873 s). ``.ci/run`` on a clone of the same commit ran beside it with an empty ``HOME`` and passed in 36 minutes (14:44 to 15:20 UTC).

Three builds came before it and were stopped; none reached a verdict:

- commit ``5bfbc49`` (13:00 to 13:38 UTC): the views stage stopped the make at the slow view, where an output's time in the written timing model differed from the routed time by 1.03 ps at ``scan_out[1]``, over the stage's bound of 1 ps. The bound is now 2 ps (commit ``e360928``, design review row R63).
- commit ``e360928`` (13:50 UTC): stopped after half a minute to take in a fix of the CI race on the SRAM access count log (R64).
- commit ``5dea1bd`` (13:50 to 14:43 UTC): its CI run failed sign-off's lock check, because that fix had changed ``tb/bench.mk``, a locked file, so the build was stopped during its sign-off. Commit ``0eeb1a9`` restores the locked file and orders the two runs in the Makefile instead.

The verdict is SIGNOFF PASS of ``cavern_mts_1600``, in func and shift at every corner, with both goals::

    PASS  bench        16 of 16 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 661 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  slack        36 of 36 items passed, 1801 s
    PASS  ir           2 of 2 items passed, 4300 s
    PASS  routing      6 of 6 items passed, 4873 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cavern_mts_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals and the worst paths::

    pass setup_slack_ns | 0.028341 (at least 0.011)
    pass hold_slack_ns | 0.007104 (at least 0.006)
    setup/func/SS 0.028341 ns (at least 0), s_axis_trace_tvalid to u_trace_in.s_axis_trace_tready$_DFF_P_/D
    hold/func/FF 0.007104 ns (at least 0), u_bitonic.g_level[1].g_step[1].stage_keys[613]$_DFF_P_/QN to u_bitonic.g_level[1].g_step[1].stage_keys[552]$_DFF_P_/SI
    output_setup/func/SS 0.081738 ns (at least 0), u_row_out.out_data[64]$_DFF_P_/QN to m_axis_row_tdata[64]
    output_hold/func/FF 0.049894 ns (at least 0), u_ahb_regs.ahb_hrdata[24]$_DFFE_PP_/QN to ahb_hrdata[24]

The figures are those that sign-off's slack check alone had read on route_18 before the goal was written (run tree_02), to the last digit.

The build is route_18. Its clock tree stage wrote the ``6_cts.def`` of run tree_02's route_18, and its final DEF has route_18's SHA-256:

.. code-block:: text

  6_cts.def  run 13   c6dcb3311955a4010002afa5b8ef4b0b66ca9356d560a84f84695bac2bce841d
  6_cts.def  route_18 c6dcb3311955a4010002afa5b8ef4b0b66ca9356d560a84f84695bac2bce841d
  8_eco.def  run 13 and route_18 388f1288c3f0c01f5cee... (equal)
  final.def  run 13   99b3b6dff37083b11f4c917e606422a582aeaa4c75da3e619e86aeb7c95a7116
  final.def  route_18 99b3b6dff37083b11f4c917e606422a582aeaa4c75da3e619e86aeb7c95a7116
  final.gds  run 13   aefa010523ef182661d1aee5fb7f96301fae6fc1585d41bfb7957cad61d6ae58

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, run 12 (route_17)
     - release 1.6, run 13 (route_18)
   * - verdict
     - SIGNOFF PASS, 28 checks and the hold goal
     - SIGNOFF PASS, 28 checks and both goals
   * - setup, worst of both modes and all corners
     - +8.1 ps (func SS)
     - +28.3 ps (func SS)
   * - hold at FF / TT / SS, worst of both modes
     - +7.0 / +11.2 / +17.1 ps
     - +7.1 / +11.9 / +15.7 ps
   * - slowest output, func SS
     - +82.6 ps (``scan_out[3]``)
     - +81.7 ps (``m_axis_row_tdata[64]``)
   * - placed instances, cell area
     - 96,572, 17,463.08 um²
     - 96,004, 17,442.65 um²
   * - core_clk mean arrival SS / TT / FF, skew at SS
     - 368.9 / 278.0 / 227.2 ps, 44.9 ps
     - 381.7 / 284.2 / 229.7 ps, 35.1 ps
   * - power on the workload (macros, leakage)
     - 249.95 mW (226.78, 3.47 mW)
     - 250.23 mW (226.78, 3.47 mW)
   * - IR drop, VDD / VSS
     - 1.69% (11.8 mV) / 1.89% (13.2 mV)
     - 1.76% (12.3 mV) / 1.79% (12.5 mV)
   * - mutants, coverage; chunk time
     - 86.7% / 90%, 100% / 100%; 6,224 cycles
     - the same

The clock network draws 10.71 mW of the power (run 12: 10.53 mW), and its insertion at SS rose by 12.8 ps while the skew at SS fell by 9.8 ps. The power check ran the workload at a core clock of 0.626 ns and signs it off at 0.625 ns, as it states. Power and drop rest on the SRAM's typical-only model and are estimates. ``runs/signoff.csv`` holds the run's figures under ``cavern_mts_1600``.

Before the sign-off, the make's own checks passed on that build: ``check_floorplan``, ``check_abstract``, ``check_timing_model`` (0.26 ps at most), the layer checks, ``grid_tracks``, ``scan_sim``, ``macro_bound`` (+78.8 ps setup, +20.0 ps hold), ``check_final`` (96,004 instances, 19.4% SLVT), ``check_scan_enable`` (+4,127.0 ps setup, +81.5 ps hold), ``check_power_feed``, ``check_spares``, ``xcheck``, the model, and ``make bench`` at 0.625 ns and its register, reset and crossing runs at 0.714 ns, with the access count run at each period. The hold stage read +7.1 ps at FF and +28.3 ps of setup at SS, as on route_18.
