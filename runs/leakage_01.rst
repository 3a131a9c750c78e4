Leakage by Vt class, and SLVT cells back to LVT
===============================================

The SLVT share of the block grew from 4.8% in release 1.0 to 9.0% in release
1.1 and 12.0% in release 1.2 (route_07), mostly through the sizing-only setup
repair at placement. Sign-off gives leakage at TT only, and it read
3.37 mW in both release 1.1 and release 1.2. Leakage grows fastest at SS, so we wanted
it there, by Vt class, and a figure for how much of it moving SLVT cells back
to LVT would save.

Report
------

``make leakage`` (``flow/leakage.tcl``, commit ``34b6ddc``, rule in commit
``c656419``) reads the final database and its SPEF in one session a corner,
with only that corner's LVT and SLVT libraries and the macro's view loaded. It
adds up each instance's leakage by class and stops when a library or a cell's
view is missing or when the classes do not add up to the block's total. On
release 1.2's build of route_07 it gave::

    slow     SS  LVT        82518    15908.3    1.2097   24.0%
    slow     SS  SLVT       11230     1256.5    0.7315   14.5%
    slow     SS  macros        24    33707.5    3.0936   61.4%
    slow     SS  other     979708    28155.2    0.0000    0.0%
    slow     SS  total    1073480    79027.5    5.0348  100.0%
    typical  TT  total    1073480    79027.5    3.3373  100.0%
    fast     FF  total    1073480    79027.5    3.2374  100.0%

The three sessions took 39 s together. The TT total is 1% below sign-off's
3.37 mW, because the report weighs the cells' leakage states at a signal
probability of one half, where sign-off uses the workload. The 24 macros give
3.09 mW at every corner, because their typical view serves all three, so at
SS they are 61% of the block and the standard cells only 1.94 mW. The table
by class is in the hand-off notes, section Estimates.

The target was seen to fail on three bad inputs, each with exit status 2 and
no report written: a platform copy without the SLVT sequential library at TT
(``leakage: 0 SEQ libraries of flavor SL at TT``), a copy whose SLVT simple
library at TT was the RVT one under the same name (``leakage: _087452_
(OR2x2_ASAP7_75t_SL) has no TT library cell``), and a corner list naming a
corner ``nominal`` (``leakage: no corner nominal, only slow typical fast``).
The check that the classes add up to the total was not seen to fail, because
no input that we could make breaks it. On route_07 the two agree to fifteen digits.

Recovery
--------

``recover_leakage`` (``flow/leakage_recovery.tcl``, commit ``64f89c7``) is
meant for the ECO stage after its last extraction. It takes every SLVT cell
that drives no clock net, is not dont_touch and is not a spare, and whose LVT
twin has the same size, site, pins and obstructions in the LEF. It swaps them
one at a time, the cell with the most setup slack first, and reads the setup
and hold slack at both corners on every pin that the swap can move. These are
the cell's own pins, the drivers of its inputs and, for a flop, the pins of
every register on its clock net. A swap is undone when such a pin ends under
the 25 ps setup guard (unless it gained) or loses hold below 10 ps.

All 79 SLVT masters in use have a twin of the same footprint. The first
version of the comparison rejected every one of them, because the Vt implant
is an obstruction on LVTN and LVTP in the LVT LEF and on SLVTN and SLVTP in
the SLVT one. The implant is now compared by shape only. A text comparison of
the two LEFs found all 212 SLVT macros equal to their LVT twins but for those
two layer names.

The trial ran on a scratch copy of route_07's ``8_eco.odb`` in a layout folder
of its own, with the session below and then ``flow/finish.tcl`` and ``make
leakage`` on that folder::

    set previous_stage 8_eco
    source flow/setup.tcl
    source flow/corners.tcl
    source flow/leakage_recovery.tcl
    read_constraints_with_tree
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set summary [open $report_dir/8_eco_leakage.txt w]
    recover_leakage $summary 25
    write_db $layout_dir/8_eco.odb
    write_def $layout_dir/8_eco.def

::

    leakage recovery: 11230 of 93748 standard cells SLVT, 10984 candidates, 79 masters with a same-footprint twin of 79
    leakage recovery: kept SLVT, clock 246, dont_touch 0, spare 0, twin 0, footprint 0, slack 0
    leakage recovery: 9848 swapped to LVT, undone for setup 845, for hold 291, SLVT share 12.0% to 1.5%, 131 s
    leakage recovery: after, slow 4.6052 mW, fast 3.1885 mW

.. list-table::
   :header-rows: 1

   * - figure
     - route_07
     - trial
   * - SLVT share of the standard cells
     - 12.0%
     - 1.5%
   * - SS leakage: LVT, SLVT, macros, total
     - 1.210, 0.732, 3.094, 5.035 mW
     - 1.290, 0.222, 3.094, 4.605 mW
   * - TT leakage: LVT, SLVT, macros, total
     - 0.124, 0.120, 3.094, 3.337 mW
     - 0.133, 0.036, 3.094, 3.262 mW
   * - FF leakage: LVT, SLVT, macros, total
     - 0.067, 0.076, 3.094, 3.237 mW
     - 0.072, 0.023, 3.094, 3.189 mW
   * - setup WNS, slow / fast
     - +31.0 / +197.3 ps
     - +25.0 / +183.5 ps
   * - hold WNS, slow / fast
     - +14.3 / +5.1 ps
     - +14.3 / +5.1 ps
   * - run time
     - ECO stage 28 s
     - recovery alone 131 s
   * - router markers, slew and load violations
     - 0, 0
     - 0, 0

The wiring did not change: the ``NETS`` and ``SPECIALNETS`` sections of the
two final DEFs are identical, and only the swapped masters and the flavor of
some fill cells differ. The run time was measured while other jobs loaded
the machine.

A first trial held hold at 20 ps in place of 10 ps and kept only 6,847
swaps (SS 4.705 mW), undoing 3,638 for hold, with a median loss of 0.09 ps.
Of these, 3,614 were at drivers of the swapped cell, which its lighter LVT
input made faster (0.57 ps at most), 17 at scan inputs of registers on a
swapped flop's clock net (0.01 ps), and 7 at a swapped flop's own D or SI
pin, where the LVT flop needs more hold (2.4 ps at most). Of the 3,638, 93
would have left an end under 8 ps, so LVT being slower does not make the hold
check redundant.

Decision
--------

The recovery cuts SS leakage by 8.5%, short of the 10% for which we would
keep it, so route_07 and the ECO stage stay as they are. The standard cells'
own leakage at SS falls by 22% (1.941 to 1.512 mW), but the macros' 3.09 mW
does not move. In a scratch session without timing checks, every SLVT cell
off the clock tree moved to LVT gives 4.522 mW (10.2% less), and every SLVT
cell 4.418 mW (12.3%). So a tenth is reached only by also taking the cells
whose swap would leave setup under the guard. To call the proc, the ECO
stage would source ``leakage_recovery.tcl`` and run ``recover_leakage
$summary 25`` after its last round, before it writes the database.

Not checked: sign-off, the GDS and its layer check on the trial layout, and
leakage on the workload's activity. The macro figure rests on a typical view
and is an estimate at SS and FF.
