Sign-off run 9: release 1.3 again, as the base of release 1.4
==============================================================

Run 9 is the first half of one clean ``make signoff SIGNOFF_FLAGS=--record``
in a clone of commit ``62a3f04`` with an empty ``HOME`` and a build folder of
its own. That commit holds the same design, flow and constraints as
``022991f`` (later commits changed only documents, records and the README
picture script). The make rebuilt release 1.3 from its sources, ran the
project's own checks, the function checks of release 1.4's patch and the
synthesis of the patched copy, and then signed off ``signoff/cavern_mts.toml``.
It went on to release 1.4's metal change and its sign-off, which run 10
records.

The build and the project's checks took 28 minutes (19:26 to 19:54 UTC), and
the sign-off 89 minutes (19:54 to 21:22 UTC), with the speed grade study of
run grade_01 running beside it on four threads.

::

    PASS  bench        16 of 16 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 481 s
    PASS  lvs          7 of 7 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1704 s
    PASS  slack        36 of 36 items passed, 2176 s
    PASS  ir           2 of 2 items passed, 4657 s
    PASS  routing      6 of 6 items passed, 5315 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cavern_mts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF and GDS have the SHA-256 of sign-off run 8
(``runs/signoff_08.sha256``), so the build is byte for byte release 1.3's
signed-off layout, and ``make eco-base`` let the change go ahead::

    build/cavern_mts/final.def: OK
    build/cavern_mts/final.gds: OK

Every figure of the report equals run 8's: setup +55.0 ps (func, SS), hold
+7.1 ps (func and shift, FF), 95,011 placed instances with 1,008 spares, cell
area 17,290 um², 232.8 mW on the workload (3.37 mW leakage), IR drop 1.63% at
most, mutants 86.7% and 90%, coverage 100% of lines and branches, and a chunk
time of 6,224 cycles. ``runs/signoff.csv`` holds these figures under the name
``cavern_mts``. Nothing was left unchecked by the configuration beyond the
items that it marks not applicable (frozen, antenna, rebuilt, levels, faults,
record).
