Sign-off run 12: release 1.5 at 625 ps, signed off
==================================================

Run 12 is one clean ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit ``544d19d`` with an empty ``HOME`` and a build folder of its own. The make rebuilt the layout from the sources with the new hold stage (run hold_02), ran the project's own checks and the bench at both periods, and then ran ``signoff run signoff/cavern_mts_1600.toml``. The build and the own checks took 45 minutes (07:38 to 08:24 UTC; the hold stage alone 1,122 s, against 129 s on route_16), and the sign-off 125 minutes (08:24 to 10:29 UTC). ``.ci/run`` on a clone of the same commit ran beside it for its first 42 minutes and passed.

The verdict is SIGNOFF PASS of ``cavern_mts_1600``, in func and shift at every corner, with the 6 ps hold goal::

    PASS  bench        16 of 16 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 507 s
    PASS  lvs          7 of 7 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2035 s
    PASS  slack        36 of 36 items passed, 2856 s
    PASS  ir           2 of 2 items passed, 6252 s
    PASS  exceptions   3 of 3 items passed, 6624 s
    PASS  routing      6 of 6 items passed, 7508 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cavern_mts_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal and the worst paths at FF, the same in both modes::

    pass hold_slack_ns | 0.007036 (at least 0.006)
    hold/func/FF 0.007036 ns (at least 0), u_merger.g_leaf[0].u_node.head_q[58]$_DFF_P_/QN to u_merger.g_leaf[0].u_node.head_q[59]$_DFF_P_/SI
    output_hold/func/FF 0.0493 ns (at least 0), u_ahb_regs.ahb_hrdata[25]$_DFFE_PP_/QN to ahb_hrdata[25]
    setup/func/SS 0.008125 ns (at least 0), u_merger.g_way[3].u_way.head_q[5]$_DFF_P_/QN to u_merger.g_leaf[1].u_node.head_q[52]$_DFF_P_/D

Sign-off picked ``u_merger.g_way[6].u_way.queue_tail_q[13]`` as ``core_clk``'s reference register at FF in both modes (``timing/MODE/FF/effective.sdc``), the register that the hold stage's last reading had named on route_17, and ``u_cdc.held_config[1]`` for ``fabric_clk``. The worst hold is now a register path inside the merge tree, at the 7 ps that the stage aims at; no port path is the worst at any corner.

The build is route_17. Its ``8_eco.def`` has route_16's SHA-256 and its final DEF route_17's, so this run judged the layout that run hold_02 made in route_16's build folder:

.. code-block:: text

  8_eco.def  run 12   8c53e4c9f47c60365aebdc38176e780d1ac842d1242ef4ada579d614a1f5325e
  8_eco.def  route_16 8c53e4c9f47c60365aebdc38176e780d1ac842d1242ef4ada579d614a1f5325e
  final.def  run 12   158a713dcb1664018bdbc4058b9e884c28676ab918848cb47b82842e203044c2
  final.def  route_17 158a713dcb1664018bdbc4058b9e884c28676ab918848cb47b82842e203044c2
  final.gds  run 12   d38e256b71c843cf7b9ef1c0051350a47594fcd1937c59bf796b9fe2fd643e3e

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 9)
     - release 1.5, run 11 (route_16)
     - release 1.5, run 12 (route_17)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL on the hold goal
     - SIGNOFF PASS, 28 checks and the hold goal
   * - setup, func SS
     - +55.0 ps
     - +8.1 ps
     - +8.1 ps
   * - hold at FF / TT / SS, worst of both modes
     - +7.1 ps at FF
     - +5.5 / +11.2 / +16.3 ps
     - +7.0 / +11.2 / +17.1 ps
   * - slowest output, func SS
     - +140.0 ps (run 8)
     - +84.5 ps
     - +82.6 ps (``scan_out[3]``)
   * - placed instances, cell area
     - 95,011, 17,290 um²
     - 96,572, 17,463.11 um²
     - 96,572, 17,463.08 um²
   * - core_clk mean arrival SS / TT / FF, skew at SS
     - 349.9 / 267.4 / 221.1 ps, 25.0 ps
     - 368.9 / 278.0 / 227.2 ps, 44.9 ps
     - 368.9 / 278.0 / 227.2 ps, 44.9 ps
   * - power on the workload (macros, leakage)
     - 232.83 mW at 1.40 GHz
     - 249.95 mW (226.78, 3.47 mW)
     - 249.95 mW (226.78, 3.47 mW)
   * - IR drop, VDD / VSS
     - 1.53% / 1.63%
     - 1.69% / 1.89%
     - 1.69% (11.8 mV) / 1.89% (13.2 mV)
   * - mutants, coverage; chunk time
     - 86.7% / 90%, 100% / 100%; 6,224 cycles
     - the same
     - the same

Route_17 differs from route_16 in one cell, the slew buffer on ``scan_in[11]``'s path, which the hold stage gave a hold cell's master, so every other figure is run 11's to within rounding. The slowest output lost 1.9 ps because the reference register at SS changed with that edit (run hold_02). The power check ran the workload at a core clock of 0.626 ns and signs it off at 0.625 ns, as it states. Power and drop rest on the SRAM's typical-only model and are estimates. ``runs/signoff.csv`` holds the run's figures under ``cavern_mts_1600``; of them only ``hold_slack_ns`` changed from run 11.

Before the sign-off, the make's own checks passed on that build: ``check_floorplan``, ``check_abstract``, ``check_timing_model``, the layer checks, ``grid_tracks``, ``scan_sim``, ``macro_bound``, ``check_final``, ``check_scan_enable``, ``check_power_feed``, ``check_spares``, ``xcheck``, the model, and ``make bench`` at 0.625 ns and its register, reset and crossing runs at 0.714 ns. Its hold stage read setup at SS unchanged at +8.1 ps, no end of a register path that lost more than 1 ps, and port paths at +82.6 ps (outputs) and +23.9 ps (inputs).
