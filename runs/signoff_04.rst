Sign-off run 4, release 1.0
===========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``50229d6``, started early in the session beside the project's own checkout,
so that the lock check could compare the limits. The target rebuilt
synthesis, the whole flow to GDS and the hand-off views, ran the own checks
(every hand-off check, ``check_final``, ``xcheck``, ``model``) and then the
sign-off command. It took 104 minutes, 96 of them in the sign-off command.
Verdict: SIGNOFF PASS, 28 checks passed and none failed or stayed open. The
figures went to ``runs/signoff.csv``.

The flow's stage summaries of this build are the same, line for line, as
those of the working tree's route_05 (setup +46.2 ps, hold +5.1 ps, 99,922
cells), and so are every physical figure of sign-off run 3. What changed
from run 3 is the testbench: the chunk time, row rate and ``CORE_BUSY``
checks and the random-start reset runs, with the interface revised for an
open chunk (Cavern-MTS design review, R27 to R31).

::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 100 % (719 of 719), branches 100 % (313 of 313)
    PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught
                       control: 90 % (at least 70), 18 of 20 caught
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.050432 ns, u_merger.g_leaf[2].u_node.head_q[1] to
                          u_merger.g_leaf[3].u_node.u_head_gate.u_icg/ENA
            hold/func/FF  0.001969 ns, u_merger.g_way[5].u_way.g_entry[0].entry_q[10] to
                          u_merger.g_way[5].u_way.head_q[10]/D
    PASS  clocks       latency 333.9 ps, skew 25.4 ps, port skew 11.0 ps, slew 30.4 ps
    PASS  ir           drop/VDD 0.60957 %, drop/VSS 0.68514 % (at most 3)
    PASS  power        total 233.8 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 of 103520 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    PASS  goals        bench_chunk_cycles 6224 (at most 6400)
                       die_area_um2 1.0875e+05 (107,900 to 109,700)
    SIGNOFF PASS cavern_mts: 28 passed

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - run 4 (release 1.0)
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - mutants, all / control
     - 83.3% / 90%
     - 86.7% / 90%
   * - bench items
     - 13
     - 16
   * - setup / hold slack
     - +50.4 / +2.0 ps
     - +50.4 / +2.0 ps
   * - IR drop, worst rail
     - 0.69%
     - 0.69%
   * - power on the workload run
     - 233.8 mW
     - 233.8 mW
   * - placed instances
     - 99,922
     - 99,922

The own checks in the same target passed: ``check_floorplan`` (62.02% of the
L), ``grid_tracks`` (M6 15.4%, M7 21.0%), ``scan_sim`` (16 chains),
``check_layers``, the three hand-off checks, ``check_final``, ``xcheck`` and
``model``. The project's own row in ``signoff/pending`` stays: 99,922
instances against the specification's about 85,000.

Not judged: IR drop with the top level's real feed of the M7 straps (the
analysis feeds every strap along its length, design review R26), and SRAM
timing beyond its typical-only view, which makes every path through a macro
an estimate.
