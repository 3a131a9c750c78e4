# Cavern-MTS

Cavern-MTS is the memory-trace sorter and continuity generator of a zkVM proving
accelerator. It takes trace records two per beat on a 256-bit AXI4-Stream input,
sorts each chunk of up to 2,048 records by word address and timestamp (a bitonic
network for blocks of 16, then an 8-way merge tree in three passes through 24
SRAM macros), and emits one checked 256-bit row per record. An AHB-Lite slave on
the fabric clock holds configuration, error status and counters. The block is
implemented flat on ASAP7 with the metal stack cut to M7, at 1.40 GHz at the
slow corner.

![Routed block](doc/images/cavern_mts_routed.png)

**Status: not signed off.** The RTL is frozen at commit `df03353`. Every stage
runs at full size to GDS in about ten minutes. The second whole sign-off run,
from a clean checkout of commit `d71ae75`, passed 26 checks and failed one:
the mutant bar (83.3% of 30 caught, against 85%). That miss, the instance count
(114,247 against the specification's "about 85,000", since the bitonic network
alone is about 37,000 cells at `SORT_BLOCK` = 16) and the utilization of the L
(62.7% against 62%) stand in `signoff/pending`.

## Targets and measured results

Figures from the second whole sign-off run (runs/signoff_02.rst, clean
checkout of commit `d71ae75`, layout of run route_02) unless the row names
another run. Own checks are the project's scripts named in the last column.

| target (block implementation specification) | limit | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 714 ps, setup slack ≥ 0 | +17.3 ps | sign-off slack |
| fabric_clk | 2.0 ns | met (slack > 500 ps) | sign-off slack |
| hold, every mode and corner | ≥ 0 | +2.7 ps | sign-off slack |
| uncertainty, port budgets, derates | 21/60/8 ps, 290/320 ps, 1.0 ns | as specified | sign-off sdc (21 of 21) |
| modes | func and shift | both timed at SS, TT, FF | sign-off corners |
| full scan, 16 chains | every chain shifts | 15 × ~1,977 + 209 flops, pass | `make scan_sim` |
| clock gating | throughout | 391 clock gates | synthesis, runs/synth_01.rst |
| SLVT share of instances | ≤ 25% | 5.8% | `make check_final` (route_02) |
| outline, L at 1.1:1 with notch | 62% of the L | 343.98 × 312.93 µm, 62.7% | `make check_floorplan` |
| pin edges | trace west, rows south, AHB and irq north | pass | `make check_floorplan` |
| layers | M1 to M7, no shape above M7 in the GDS | pass | sign-off routing, `make check_layers` |
| grid share of tracks | M7 ≤ 30%, M6 ≤ 20% | 21.1%, 15.5% | `make grid_tracks` |
| static IR drop, 5 mW a macro | ≤ 3% a rail | VDD 0.63%, VSS 0.66% | sign-off ir |
| chunk rate | ≤ 6,400 cycles | 6,224 | sign-off goals (workload run) |
| instances | about 85,000 | 114,247 | sign-off placement |
| SRAM macros | 24 | 24 | sign-off macros |
| DRC, LVS | no class beyond a stock block's | pass | sign-off drc, lvs |
| coverage | 90% lines and branches | 100%, 100% | sign-off coverage |
| mutants | 85% all, 70% control | 83.3%, 90% | sign-off mutants |
| power on the workload run | | 234 mW (214 mW macros) | sign-off power |

The IR figure feeds the M7 straps along their length, so it is the block's own
share, and every path through an SRAM rests on its typical-only timing view.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, records, rows, registers, resets and conflicts, the basis of the testbench
- `doc/design_review.rst`: the review table
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which one runs each step

## Building

The project needs the sign-off command `signoff`, the tools listed in
`tools/README.rst`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Verilator, Yosys, KLayout and OpenROAD. `build/` is created by make and never
committed.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI (`.ci/run`) |
| `make` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, hand-off views and the own checks |
| `make signoff` | the above, then `signoff run signoff/cavern_mts.toml` |
| `make bench`, `make model`, `make xcheck` | the testbench runs, the reference model on `tests/cases`, the four-state reset check |
| `make scan_sim`, `make check_final`, `make layout-equiv` | scan shift through every chain, the landing check of the routed layout, equivalence of a layout netlist with the RTL |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC under `build/cavern_mts/handoff` |

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model and the four-state check, the whole flow at full
size with its own checks, `check_final` (legal placement, connected supplies,
routed nets, SLVT share, and no router marker or negative slack that
`signoff/pending` does not list), equivalence of the final netlist with the RTL,
and `signoff run --early` on the placed design. It takes about 40 minutes.

## RTL freeze

The RTL was frozen at commit `df03353` after the first full pass. The outline
that it fixes is the one the flow uses: a bounding box of 343.98 × 312.93 µm
(107,642 µm²) with the north-east quarter above x = 172.0 µm and y = 156.2 µm
left to the hash engine, so an L of 80,687 µm² (west leg 172.0 × 312.93 µm,
south-east leg 171.98 × 156.2 µm). With the measured 16,882 µm² of cells and
taps after the scan swap and 33,708 µm² of macros, the L is at 62.7%, against
the 62% of the specification (doc/plan.rst, section Status). Later RTL changes
need a reason from a report, a review or a failing test.
