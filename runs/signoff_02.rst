Sign-off run 2
==============

The second whole ``signoff run signoff/cavern_mts.toml --record``, from a clean
checkout of commit ``d71ae75`` built in a folder of its own (layout of run
route_02). It took 69 minutes. Verdict: SIGNOFF FAIL, 26 checks passed and one
failed, mutants, which ``signoff/pending`` now lists. The lock check read N/A
because that checkout lay outside the project's usual place. The figures went
to ``runs/signoff.csv``.

::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.017301 ns, u_bitonic.g_level[2].g_step[2].stage_keys[85] to
                                        u_bitonic.g_level[3].g_step[0].stage_keys[659]
            hold, worst over modes and corners 0.0027 ns
    PASS  electrical   13 of 13 items passed
    PASS  routing      0 of 117845 signal nets open, 0 violations, 0 shorts
    PASS  ir           drop/VDD 0.63129 %, drop/VSS 0.658 % (at most 3)
    PASS  power        total 234.2 mW on the run test=workload (macros 214.0 mW)
    PASS  clocks       skew 41.4 ps, port skew 14.5 ps, clock-pin slew 29.9 ps
    PASS  goals        bench_chunk_cycles 6224 (at most 6400)

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2
   * - setup slack
     - +46.9 ps
     - +17.3 ps
   * - hold slack
     - -0.5 ps (one scan end, FF)
     - +2.7 ps
   * - electrical
     - scan_out[3], [9] without a buffer
     - pass
   * - mutants (all / control)
     - 83.3% / 90%
     - 83.3% / 90%
   * - placed instances
     - 105,555
     - 114,247
   * - IR drop (worst rail)
     - 0.72%
     - 0.66%

The three fixes of run 1 held: the ECO's 8 ps hold margin cleared the scan
end, the output buffers cleared the electrical check, and the record was
written. The mutant bar is still missed, with the same five survivors (sign-off
run 1). Setup slack fell by 30 ps with the deeper clock tree of this
layout (run route_02).

Not judged: IR drop with the accelerator's real bump positions (the straps are
fed along their length), and SRAM timing beyond its typical-only view, which
makes every path through a macro an estimate.
