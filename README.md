# Cavern-MTS

Cavern-MTS is the memory-trace sorter and continuity generator of a zkVM proving
accelerator. It takes trace records two per beat on a 256-bit AXI4-Stream input,
sorts each chunk of up to 2,048 records by word address and timestamp (a bitonic
network for blocks of 16, then an 8-way merge tree in three passes through 24
SRAM macros), and emits one checked 256-bit row per record. An AHB-Lite slave on
the fabric clock holds configuration, error status and counters. The block is
implemented flat on ASAP7 with the metal stack cut to M7, at 1.40 GHz at the
slow corner.

![Final layout of run route_07](doc/images/cavern_mts_routed.png)

The final layout of run route_07 (release 1.2), drawn by `make readme_picture`.
The 24 SRAM macros stand in three tiers around the standard cells, the notch at
the top right is left to the neighbouring block, and the VDD and VSS straps run
north-south on M7. Signal pins sit on the west edge (M4) and on the north and
south edges (M5). Signal routing is left out.

**Status: signed off, release 1.2.** Sign-off run 6, made by `make signoff`
from a clean checkout of commit `7b9d941`, ended in SIGNOFF PASS for
`cavern_mts`, with all 28 checks passed in func and shift at every corner, the
locked testbench and limits, the outline goal in and the IR drop judged at the
feed points that the block asks of the top level (run record signoff_06). The
project's own instance target stays open in `signoff/pending` (see Open).

## Targets and measured results

Figures from sign-off run 6 (release 1.2, clean checkout of commit `7b9d941`,
layout of run route_07) unless the row names another run. Own checks are
the project's scripts named in the last column.

| target (block implementation specification) | limit | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 714 ps, setup slack ≥ 0 | +40.9 ps | sign-off slack |
| fabric_clk | 2.0 ns | met (every endpoint has positive slack) | sign-off slack |
| hold, every mode and corner | ≥ 0 | +3.9 ps (func, FF) | sign-off slack |
| uncertainty, port budgets, derates | 21/60/8 ps, 290/320 ps, 1.0 ns | as specified | sign-off sdc |
| modes | func and shift | both timed at SS, TT, FF | sign-off corners |
| `scan_en` settling | 5.0 ns budget, 10 ns shift | +3,904 ps setup, +94.0 ps hold, 28,625 pins | `make check_scan_enable` |
| full scan, 16 chains | every chain shifts | 14 × 1,869 + 1,866 + 209 flops, pass | `make scan_sim` |
| clock gating | throughout | 384 clock gates | synthesis |
| SLVT share of instances | ≤ 25% | 12.0% | `make check_final` |
| outline, L at 1.1:1 with notch | 62% of the L, release 1.0's box | 346.03 × 314.28 µm, 61.10% | `make check_floorplan`, sign-off goals |
| abstract | L, nothing past the outline | overlap shape of the L, 0 shapes outside | `make check_abstract` |
| pin edges | trace west, rows south, AHB and irq north | pass | `make check_floorplan`, `make check_abstract` |
| layers | M1 to M7, no shape above M7 in the GDS | pass | sign-off routing, `make check_layers` |
| grid share of tracks | M7 ≤ 30%, M6 ≤ 20% | 21.0%, 15.4% | `make grid_tracks` |
| static IR drop, 5 mW a macro | ≤ 3% a rail | VDD 1.52%, VSS 1.58%, fed every 100 µm | sign-off ir, `make check_power_feed` |
| SRAM paths, view scaled to SS and FF | slack ≥ 0 | +210.2 ps setup, +3.6 ps hold | `make macro_bound` |
| chunk rate | ≤ 6,400 cycles | 6,224 | sign-off goals (workload run) |
| instances | about 85,000 | 93,748 | sign-off placement |
| SRAM macros | 24 | 24 | sign-off macros |
| DRC, LVS | no class beyond a stock block's | pass | sign-off drc, lvs |
| coverage | 90% lines and branches | 100%, 100% | sign-off coverage |
| mutants | 85% all, 70% control | 86.7%, 90% | sign-off mutants |
| clock tree, core_clk at SS | | 360 ps, 27.1 ps skew; 1,332 hold buffers | sign-off clocks; run route_07 |
| power on the workload run | | 233 mW (214 mW macros) | sign-off power |

Every path through an SRAM rests on its typical-only timing view, and
`make macro_bound` gives the bound above for it.

## Open

`signoff/pending` lists what is not met:

- instances: 93,748 placed against the specification's about 85,000.
  Release 1.2 recovered 6,174 of release 1.0's 99,922 (runs rtl_01 and
  place_02). Most of the rest is the network, about 40,000 cells, and some
  21,000 inverters on the flops' inverting outputs, which synthesis cannot
  absorb while sign-off pairs every register with the RTL by name (run
  synth_02, Cavern-MTS plan, section Measured size).

Hold at the fast corner is thin, +3.9 ps inside the block at sign-off, and
the SRAM bound leaves +3.6 ps of hold at one macro's enable.

## Release 1.2

Release 1.2 is the block as sign-off run 6 judged it: the RTL of commit
`0e66584` and the flow of commit `7b9d941`, on the outline, pins, port
budgets, supply feed and hand-off of release 1.1. It recovers area without
changing the function, the clock, the modes or the chunk time. The merge tree
nodes keep one head register each and the run writer copies only the last pair
of ranks (run rtl_01), and placement keeps none of the placer's own buffering,
repairs setup by sizing and ties each macro's unused pins to one tie (run
place_02). Three synthesis trials were not kept (run synth_02). Design review
row R38 covers the job, and the integration and hand-off notes are refreshed
from run 6.

| figure | release 1.1 (run 5) | release 1.2 (run 6) |
|---|---|---|
| verdict | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| instances | 99,370 | 93,748 |
| synthesized cells | 87,702 | 83,774 |
| cell area, placed | 18,025 µm² | 17,165 µm² |
| setup, func SS / hold, func FF | +38.7 ps / +3.6 ps | +40.9 ps / +3.9 ps |
| power (leakage) | 234.6 mW (3.37 mW) | 233.3 mW (3.37 mW) |
| IR drop, VDD / VSS | 1.60% / 1.61% | 1.52% / 1.58% |
| core_clk insertion and skew at SS | 363.7 ps, 24.7 ps | 359.9 ps, 27.1 ps |
| mutants, coverage | 86.7% / 90%, 100% / 100% | 86.7% / 90%, 100% / 100% |
| chunk time | 6,224 cycles | 6,224 cycles |

Run 6 took 75 minutes from a clean checkout. A first run of the same commit
was killed for want of memory while run 5 ran beside it (run record
signoff_06). Commits after `7b9d941` change only documents and records.

## Release 1.1

Release 1.1 is the block as sign-off run 5 judged it: the RTL of commit
`0e4ca08` and the flow of commit `b647347`, with the hand-off corrections of
design review rows R32 to R37. The M7 straps are to be fed every 100 µm along
their length, which sign-off now judges (run feed_01). The abstract gives the
L on an overlap layer and nothing of the block reaches past the outline.
`make macro_bound` bounds the SRAM's typical-only timing, `make
check_scan_enable` times `scan_en` to every SE pin, and the picture above tells
the parts of the block apart. What the chip team needs is in Cavern-MTS
integration and Cavern-MTS hand-off, refreshed from run 5.

| figure | release 1.0 (run 4) | release 1.1 (run 5) |
|---|---|---|
| verdict | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| setup, func SS / hold, func FF | +50.4 ps / +2.0 ps | +38.7 ps / +3.6 ps |
| IR drop, VDD / VSS | 0.61% / 0.69% (straps fed along their length) | 1.60% / 1.61% (fed every 100 µm) |
| power | 233.8 mW | 234.6 mW |
| instances | 99,922 | 99,370 |
| core_clk insertion and skew at SS | 333.9 ps, 25.4 ps | 363.7 ps, 24.7 ps |
| mutants, coverage | 86.7% / 90%, 100% / 100% | 86.7% / 90%, 100% / 100% |

Run 5 took 85 minutes from a clean checkout.

## Release 1.0

Release 1.0 is the block as sign-off run 4 judged it: the RTL of commit
`0e4ca08` and the flow of commit `50229d6` (run record signoff_04).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, records, rows, registers, resets and conflicts, the basis of the testbench
- `doc/integration.rst`: what the chip team needs to place the block
- `doc/handoff.rst`: the hand-off views and their checks
- `doc/design_review.rst`: the review table
- `eco/README.rst`: the function change of release 1.4 (the null closing beat), kept as a patch that make applies to a copy
- `runs/`: the run table (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which one runs each step

## Building

The project needs the sign-off command `signoff`, the tools listed in
`tools/README.rst`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Verilator, Yosys, KLayout and OpenROAD. `build/` is created by make and never
committed.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI (`.ci/run`) |
| `make` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, hand-off views, the picture, the SRAM timing bound and the own checks |
| `make signoff` | the above, then `check_final`, `check_scan_enable`, `check_power_feed`, `check_spares`, `xcheck`, `model`, `bench`, `eco-function`, `eco-synth` and `signoff run signoff/cavern_mts.toml` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make bench`, `make model`, `make xcheck` | the testbench runs with the SRAM access count run (`make access_count` alone), the reference model on `tests/cases`, the four-state reset check |
| `make eco-function`, `make eco-synth` | the patch of release 1.4 applied to a copy in `build/eco/src`, then the model, the four-state check and the bench on the copy; synthesis of the copy to `build/eco/synth.v` |
| `make scan_sim`, `make check_final`, `make layout-equiv` | scan shift through every chain, the landing check of the routed layout, equivalence of a layout netlist with the RTL |
| `make handoff`, `make handoff_checks` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode and the layer restriction script under `build/cavern_mts/handoff`, and the checks of the abstract, the timing views and the layer restriction |
| `make clock_classes`, `make clock_report` | hold repair and near setup misses by path class, and core_clk insertion, skew and hold buffers per stage of the routed block |
| `make macro_bound`, `make check_scan_enable` | SRAM paths re-timed with the macro's view scaled to SS and FF, and `scan_en` timed to every SE pin at every corner |
| `make power_feed`, `make check_power_feed`, `make -j4 feed_study` | the feed points of the sign-off's IR check from the final DEF, the check that they match the layout, and the IR check for each feed of run feed_01 |
| `make unit-counts`, `make cell_classes`, `make readme_picture` | the cell count by unit for the plan, cells by class at synthesis, placement and the end, and the picture above |

`make ci` runs three groups side by side: the sign-off command's lock, design,
bench, coverage and mutant checks; the reference model, the four-state check,
the SRAM access count run and `eco-function`; and the flow at full size through routing and
GDS with the own checks, `check_final` (legal placement, connected supplies, routed nets, SLVT share,
and no router marker or negative slack that `signoff/pending` does not list),
`check_scan_enable`, `check_power_feed`, the abstract and layer restriction
checks, equivalence of the final netlist
with the RTL, and `signoff run --early` on the placed design. The picture and
the timing views are left to `make`. On this machine `make ci` took 10
minutes from a clean checkout of commit `997f1fa` (the code of release 1.2)
with an empty `HOME`.

## RTL freeze

The RTL was frozen at commit `df03353` after the first full pass. One change
followed, with its reason in the commit: the continuity stages count toward
`CORE_BUSY` (`0e4ca08`). Release 1.2 made two more, each with its reason from
the area report: one head register in each merge tree node (`8e3c214`) and a
run writer that copies only the last pair of ranks (`0e66584`). The outline is fixed at 62% of the L from the
freeze's measured areas (Cavern-MTS plan, section Status), and later RTL
changes need a reason from a report, a review or a failing test.
