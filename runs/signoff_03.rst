Sign-off run 3
==============

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``bbee7c1``, built in a folder of its own: synthesis, the whole flow to GDS
and the hand-off views, the own checks (``check_final``, ``xcheck``,
``model``, every hand-off check), then the sign-off command. This is the
layout of run route_05 on the outline at 62% of the L. The flow's figures in
the clean build were the same as in the working tree (setup +46.2 ps, hold
+5.1 ps, 99,922 cells). The whole target took 98 minutes, 86 of them in the
sign-off command. Verdict: SIGNOFF OPEN, 26 checks passed, and the one open
item is the mutant bar, which ``signoff/pending`` listed. The lock check read
N/A, as the clone lay outside the project's usual place. The figures went to
``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed
            setup/func/SS   0.050432 ns, u_merger.g_leaf[2].u_node.head_q[1] to
                            u_merger.g_leaf[3].u_node.u_head_gate.u_icg/ENA
            hold/func/FF    0.001969 ns, u_merger.g_way[5].u_way.g_entry[0].entry_q[10] to
                            u_merger.g_way[5].u_way.head_q[10]/D
            hold/func/SS    0.016048 ns, ahb_hwdata[23] to u_ahb_regs.write_index[7]/D
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk 0.010755 ns (at most 0.0357), 0 of 628 port registers over
            slew/func/TT 30.382 ps (at most 60)
    PASS  ir           drop/VDD 0.60957 %, drop/VSS 0.68514 % (at most 3)
    PASS  power        total 233.8 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 of 103520 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    PASS  goals        bench_chunk_cycles 6224 (at most 6400)
                       die_area_um2 1.0875e+05 (107,900 to 109,700)
    OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught; control: 90 %
    SIGNOFF OPEN cavern_mts (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - check
     - run 2 (route_02)
     - run 3 (route_05)
   * - setup slack, func SS
     - +17.3 ps
     - +50.4 ps
   * - hold slack, worst mode and corner
     - +2.7 ps
     - +2.0 ps (func FF)
   * - die area
     - 107,642 um² (outside the later goal)
     - 108,751 um²
   * - placed instances
     - 114,247
     - 99,922
   * - core_clk latency and skew, SS
     - 399 ps (flow), 41.4 ps
     - 334 ps, 25.4 ps
   * - IR drop, worst rail
     - 0.66%
     - 0.69%
   * - power on the workload run
     - 234.2 mW
     - 233.8 mW
   * - mutants, all / control
     - 83.3% / 90%
     - 83.3% / 90%

The outline goal, the clock tree and hold repair of route_05 held at sign-off.
Setup improved by 33 ps with the evened-out tree, and the hold gap between
the flow's final figure and sign-off's was 3.1 ps (+5.1 against +2.0 ps),
inside the 2.6 to 4.2 ps that sized the ECO's 5 ps margin. The worst hold end
is now a flop-to-flop path inside a merge way at the fast corner, 2.0 ps above
zero, so the margin stays at 5 ps.

The bench in this run was that of ``bbee7c1``, before the checks of the
chunk time, the row rate and ``CORE_BUSY`` were added, so the mutant draw and
its survivors were those of run 2. The next sign-off run takes the new bench.

Not judged: IR drop with the top level's real feed of the straps (the
analysis feeds every M7 strap along its length), and SRAM timing beyond its
typical-only view, which makes every path through a macro an estimate.
