Sign-off run 10: release 1.4, the null closing beat as a metal change
======================================================================

Run 10 is the second half of the clean ``make signoff SIGNOFF_FLAGS=--record``
whose first half, sign-off run 9, signed off release 1.3 again (clone of
commit ``62a3f04``, empty ``HOME``, a build folder of its own). After run 9,
``make eco-checks`` checked that the rebuilt base has sign-off run 8's
SHA-256, applied the change (``eco/change.tcl``, 24 spare gates from six
groups), routed its 73 nets again with every other net held, wrote the
change's hand-off and passed the spare and hand-off checks on it. The make
then signed off ``signoff/cavern_mts_eco.toml``, which reads the patched copy
of the RTL, model and testbench in ``build/eco/src`` and the changed layout.

The change's build and checks took 5 minutes (21:22 to 21:27 UTC) and its
sign-off 103 minutes (21:27 to 23:10 UTC). The whole make took 3 hours 45
minutes and ended with exit status 0.

::

    PASS  bench        16 of 16 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 487 s
    PASS  equiv        6 of 6 items passed, 568 s
    PASS  frozen       6 of 6 items passed, 863 s
    PASS  rtl          6 of 6 items passed, 996 s
    PASS  lvs          7 of 7 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 2063 s
    PASS  slack        36 of 36 items passed, 2433 s
    PASS  ir           2 of 2 items passed, 5444 s
    PASS  routing      6 of 6 items passed, 6181 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS cavern_mts_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the changed layout with release 1.3's on every item
of the ``[frozen]`` table, and the goals held the change to its size::

    frozen  base_layers 0 changes, placement 0 changes, pins 0 changes,
            pin_order 0 changes, outline 0 changes, clock_tree 0 changes
    goals   cells_added 0 (at most 0), cells_removed 0 (at most 0),
            cells_resized 0 (at most 0), cells_moved 0 (at most 0),
            nets_rerouted 73 (at most 73), hold_slack_ns 0.007118 (at least 0.006),
            bench_chunk_cycles 6224 (at most 6400)

The bench, coverage and mutant checks ran the patched testbench, with the
three new case files of the null closing beat, against the patched RTL. The
equiv check proved the changed netlist equal to the synthesis of the patched
RTL, and the rtl check the synthesized netlist equal to the patched RTL. The
mutant survivors are the six of run 9, in the patched copy.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (release 1.3)
     - run 10 (release 1.4)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (frozen added)
   * - cells added, removed, resized, moved; nets routed again
     - 
     - 0, 0, 0, 0; 73
   * - setup, func SS
     - +55.0 ps
     - +55.0 ps
   * - hold, worst of both modes and all corners
     - +7.1 ps (FF)
     - +7.1 ps (FF)
   * - placed instances, of them spares
     - 95,011, 1,008
     - 95,011, 1,008 (24 of them now in use)
   * - wire length, vias
     - 1,482,482 um, 1,226,610
     - 1,483,645 um, 1,226,978
   * - IR drop, VDD / VSS
     - 1.53% / 1.63%
     - 1.53% / 1.63%
   * - power on the workload (leakage)
     - 232.83 mW (3.37 mW)
     - 232.84 mW (3.37 mW)
   * - DRC markers in the rules that stock blocks break
     - 147,614
     - 147,617
   * - mutants, coverage
     - 86.7% / 90%, 100% / 100%
     - 86.7% / 90%, 100% / 100%
   * - chunk time
     - 6,224 cycles
     - 6,224 cycles

The change's final DEF and GDS have these SHA-256 (``runs/signoff_10.sha256``).
The GDS equals the one that ``make eco-checks`` built on route_09 in the
project's own build before this run::

    6b0272ad5c6295c2bb55c0ec500acfebf156bc2f00f908e620d3cf4dc93a8ea6  build/eco/final.def
    c041686653c8f2158c7e6c079d462365496fd557e42e08a089609fe0da0ccf66  build/eco/final.gds

Three more DRC markers than run 9 fall in rules that stock blocks break too,
which the check does not judge. The DRC deck read 224 of the die's 1,120
windows, as in every run, so not every changed net was seen by it; the
router reported no violation after routing them (run eco_02). The drop and
power figures rest on the SRAM's typical-only model and are estimates.
