Sign-off run 8: release 1.3 (route_09)
======================================

Run 8 signed off release 1.3: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``022991f`` with an empty ``HOME``. The build took 27 minutes and the sign-off of
``signoff/cavern_mts.toml`` 97 minutes. The same ``make signoff`` then went on to release
1.4's change on this layout and its own sign-off, which its record gives. The layout is
route_09 (runs/route_09.rst).

::

    PASS  bench        16 of 16 items passed     (bench_chunk_cycles 6224)
    PASS  coverage     lines 100 % (713 of 713), branches 100 % (311 of 311)
    PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
                       control 90 % (at least 70), 18 of 20 caught
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.055014 ns, u_merger.group_span_q[0] to
                          u_merger.g_way[0].u_way.next_start_q[14]/D
            hold/func/FF  0.007118 ns, u_trace_in.g_pair[6].even_key[61] to
                          u_bitonic.g_level[0].g_step[0].stage_keys[923]/D
    PASS  ir           drop/VDD 1.5299 % (at most 3), 10.7 mV; drop/VSS 1.6316 %, 11.4 mV
    PASS  power        total 232.8 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 of 97747 signal nets open, 0 violations
    PASS  goals        4 of 4 items passed (hold_slack_ns 0.007118, at least 0.006)
    SIGNOFF PASS cavern_mts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF and GDS have these SHA-256 (``runs/signoff_08.sha256``), which the project's
own build of the same commit and the build of ``make ci`` gave as well:

::

    dfa84c618c832d3e17bde21c0e77a9a86e519041c5c4db594349b06e54a6db4f  build/cavern_mts/final.def
    5ea5d3bc12cecd4d044bb4dc41e795c462da374293774c61b2a39ef3f5502ebd  build/cavern_mts/final.gds

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (release 1.2)
     - run 8 (release 1.3)
   * - placed instances, of them spares
     - 93,748
     - 95,011, 1,008
   * - cell area, placed
     - 17,165 um²
     - 17,290 um²
   * - setup, func SS
     - +40.9 ps
     - +55.0 ps
   * - hold, worst over both modes and all corners
     - +3.9 ps
     - +7.1 ps
   * - hold, func TT / SS
     - +9.2 / +13.7 ps
     - +12.8 / +16.7 ps
   * - core_clk insertion at SS, skew
     - 359.9 ps, 27.1 ps
     - 349.9 ps, 25.0 ps
   * - power on the workload (leakage)
     - 233.3 mW (3.37 mW)
     - 232.8 mW (3.37 mW)
   * - IR drop, VDD / VSS
     - 1.52% / 1.58%
     - 1.53% / 1.63%
   * - mutants, coverage
     - 86.7% / 90%, 100% / 100%
     - 86.7% / 90%, 100% / 100%
   * - chunk time
     - 6,224 cycles
     - 6,224 cycles

The worst hold is now a register path at the fast corner, +7.1 ps as the flow's hold stage
read it, so the top level keeps its 6 ps with one to spare. The sign-off mutant
check runs the sign-off bench only, so mutants 22, 92 and 99, which the ``access_count`` run
catches when applied by hand, still count as survivors here.
