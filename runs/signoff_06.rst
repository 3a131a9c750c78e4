Sign-off run 6, release 1.2
===========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``7b9d941``, beside the project's own checkout, with ``build/`` empty. The
target rebuilt synthesis of the new RTL, the whole flow to GDS and the
hand-off views, ran the own checks and then the sign-off command. It took 75
minutes. Verdict: SIGNOFF PASS, 28 checks passed and none failed or stayed
open, with the locked testbench and limits (lock passed). The figures went to
``runs/signoff.csv``.

A first run of the same target on the same commit was stopped after 16
minutes, when the kernel killed the sign-off command for want of memory
(15.5 GB) while sign-off run 5 ran beside it. It had passed lock, design,
size, structure, bench, coverage, crossings, equiv and mutants. Run 6 was
then started again from an empty ``build/`` with nothing else on the machine
but the project's CI check.

The layout is route_07. Its stage summaries equal, line for line, those of
the working tree's build (setup +31.0 ps, hold +5.1 ps, 93,748 cells).

::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed     (bench_chunk_cycles 6224)
    PASS  coverage     lines 100 % (713 of 713), branches 100 % (311 of 311)
    PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
                       control 90 % (at least 70), 18 of 20 caught
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.040943 ns, u_merger.group_span_q[0] to
                          u_merger.g_way[0].u_way.next_start_q[13]/D
            hold/func/FF  0.003911 ns, u_bitonic.g_level[2].g_step[0].stage_valid to
                          u_slot_buffer.rd_data1[17]/SI
    PASS  ir           drop/VDD 1.5194 % (at most 3), 10.6 mV; drop/VSS 1.5769 %, 11 mV
    PASS  power        total 233.3 mW on the run test=workload, mode func, corner TT
    PASS  placement    placed_cells 93748, cell_area 17,165 um2
    PASS  routing      0 of 97348 signal nets open, 0 violations
    SIGNOFF PASS cavern_mts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (release 1.0)
     - run 5 (release 1.1)
     - run 6 (release 1.2)
   * - placed instances
     - 99,922
     - 99,370
     - 93,748
   * - synthesized cells (sign-off count)
     - 87,702
     - 87,702
     - 83,774
   * - cell area, placed
     - 18,070 um²
     - 18,025 um²
     - 17,165 um²
   * - setup, func SS / hold, func FF
     - +50.4 / +2.0 ps
     - +38.7 / +3.6 ps
     - +40.9 / +3.9 ps
   * - power on the workload run (leakage)
     - 233.8 mW
     - 234.6 mW (3.37 mW)
     - 233.3 mW (3.37 mW)
   * - IR drop, VDD / VSS
     - 0.61% / 0.69% (whole straps)
     - 1.60% / 1.61% (100 um feed)
     - 1.52% / 1.58% (100 um feed)
   * - core_clk mean arrival SS, skew SS, slew
     - 333.9 ps, 25.4 ps, 30.4 ps
     - 363.7 ps, 24.7 ps, 31.2 ps
     - 359.9 ps, 27.1 ps, 29.3 ps
   * - wire length, wire capacitance
     - 1,550,188 um, 261.6 pF
     - 1,533,917 um, 259.1 pF
     - 1,478,974 um, 251.9 pF
   * - mutants, coverage
     - 86.7% / 90%, 100% / 100%
     - 86.7% / 90%, 100% / 100%
     - 86.7% / 90%, 100% / 100%
   * - chunk time
     - 6,224 cycles
     - 6,224 cycles
     - 6,224 cycles

The mutant survivors are the six of release 1.0 (2, 19, 22, 31, 92 and 99),
so the reasons in the testbench notes still hold. The SLVT share rose from
9.0% to 12.0% of the instances with the sizing-only repair at placement, and
leakage stayed at 3.37 mW. Hold at the fast corner stays thin at +3.9 ps.

Not run here: a second layout of the same commit, and the feed study on
route_07. The IR figure is judged at the same 135 feed points a rail, which
``check_power_feed`` found unchanged.
