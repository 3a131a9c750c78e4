Sign-off run 7: route_08, failed on the hold goal
=================================================

Run 7 was the first sign-off of release 1.3: ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit ``a20b1f0`` with an empty ``HOME``, 78 minutes of sign-off after the
build. It judged route_08 (runs/route_08.rst). Its final DEF and GDS had the SHA-256 of the
project's own build of the same commit, byte for byte, so the flow rebuilds exactly.

::

    PASS  bench        16 of 16 items passed     (bench_chunk_cycles 6224)
    PASS  coverage     lines 100 % (713 of 713), branches 100 % (311 of 311)
    PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
                       control 90 % (at least 70), 18 of 20 caught
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.055014 ns, u_merger.group_span_q[0] to
                          u_merger.g_way[0].u_way.next_start_q[14]/D
            hold/func/FF  0.005967 ns, ahb_haddr[9] to
                          u_ahb_regs.transfer_address[9]/D
    PASS  ir           drop/VDD 1.5299 % (at most 3), 10.7 mV; drop/VSS 1.6316 %, 11.4 mV
    PASS  power        total 232.8 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 of 97748 signal nets open, 0 violations
    FAIL  goals        fail hold_slack_ns: 0.005967 (at least 0.006)
    SIGNOFF FAIL cavern_mts (not signed off): 27 passed; failed: goals

Every check passed except the new goal of release 1.3, which asks 6 ps of hold over both
modes and every corner. The worst hold was an AHB input at the fast corner, +5.967 ps,
while the flow's hold stage, in a session with the fast corner alone, had read +7.2 ps on
the same path and left it. Register paths agreed with sign-off (+7.1 ps at FF on both
sides).

The port budgets count from the register whose clock arrival lies nearest the mean at the
registers (the ``at_mean_arrival`` term of the constraints). The flow read the constraints
before the extracted parasitics, so it picked that register from the arrivals of the
placement estimate, while sign-off reads the constraints after the parasitics. The register
it picked arrived 1.2 ps later at the fast corner than sign-off's, and every ``fabric_clk``
input read 1.2 ps more hold. With the constraints read again after the SPEF, the flow
reads +5.88 ps on that path, 0.09 ps under sign-off. The flow now reads the constraints
again each time it reads extracted parasitics (``flow/corners.tcl``), and the hold stage
repairs such inputs to its 7 ps aim.

The figures that the run wrote to ``runs/signoff.csv`` are not kept, since a later run
signs the release off. The leakage, timing view and SRAM bound figures of route_08 are in
its run record.
