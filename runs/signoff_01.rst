Sign-off run 1
==============

The first whole ``signoff run signoff/cavern_mts.toml``, on the layout of the
first full pass (run route_01, flow of commit ``42b34d8``, testbench of commit
``9765dd3``). It took 69 minutes. Verdict: SIGNOFF FAIL, 25 checks passed and
four failed.

::

    FAIL  mutants      1 of 2 items passed, 585 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  electrical   12 of 13 items passed, 1745 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[3], scan_out[9]
    FAIL  slack        34 of 36 items passed, 1752 s
            fail hold/func/FF: -0.000522 ns (at least 0), u_chunk_buffers.g_sram[20].rdata_q[21]$_DFF_P_/QN
                 to u_chunk_buffers.g_sram[9].rdata_q[4]$_DFF_P_/SI; 1 of 62577 endpoints miss
    ERROR record       runs/signoff.csv has no row for cavern_mts

Lines from the passing checks:

::

    coverage  lines 100 % (719 of 719), branches 100 % (313 of 313)
    slack     setup/func/SS 0.046904 ns, u_cdc.row_count[0] to u_cdc.row_count[31]
    ir        drop/VDD 0.61957 % (at most 3), drop/VSS 0.72129 %
    power     total 234.2 mW on the run test=workload, mode func, corner TT (macros 214.0 mW)
    drc       ran 258 rules; 147166 markers lie in 13 rules that stock blocks break too
    lvs       0 opens, 0 shorts, 0 of 676 ports lack their label
    goals     bench_chunk_cycles 6224 (at most 6400)
    clocks    skew 26.3 ps, port skew 9.0 ps, clock-pin slew 32.4 ps

Causes and fixes
----------------

*Mutants.* Five of the 30 drawn mutants survived. One of them (the direct
head load of way 4 stuck off, so every record arriving at an empty way 4 takes
one more cycle) costs throughput but no data. Our workload used random keys,
where a way seldom runs dry, so we added sequential scans up and down to the
workload run, which drain each merge group one way at a time. With the same
fault in all eight ways a chunk then takes 7,327 cycles and the run fails (a
scratch copy of the RTL, not the drawn mutant). The drawn mutant slows way 4
alone, which costs about 90 cycles a chunk, and the chunk stays inside 6,400
cycles, so it still survives in run 2. The other four change a clock gate's
timing by half a cycle on a register written once a block, a busy term that
only covers one cycle, a reset value of a valid bit that is overwritten before
it is read, and a bit of a start position that is always zero. We found no
test at the ports for any of the five that the interface supports, and the
miss stays listed.

*Port buffers.* The last flop of two scan chains also feeds logic, so
``scan_out[3]`` and ``scan_out[9]`` shared a net with logic. Placement now
gives such an output a buffer of its own.

*Hold.* One scan path missed hold at the fast corner by 0.5 ps. The ECO stage
repaired ends under 5 ps, and sign-off reads scan paths up to 3 ps worse than
the flow's own extraction. The margin is now 8 ps.

*Record.* The next whole run records its figures with ``--record``.

Not judged by this run: the IR drop with the accelerator's real bump or pad
positions (the straps are fed along their length, so 0.72% is the block's own
share), and the SRAM timing beyond its typical-only view.
