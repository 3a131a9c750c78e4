# Cavern-MTS build: synthesis, layout, testbench and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

# Sources whose content did not change keep their old dates
KEEP_DATES := $(shell python3 flow/keep_dates.py)

SIGNOFF_CONFIG := signoff/cavern_mts_1600.toml
export SIGNOFF_CONFIG
# For example --record, to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

include flow/flow.mk
include flow/layout.mk
include flow/route.mk
include flow/grade.mk
# The bench runs at the 1.60 GHz grade's core period
BENCH_PERIOD := 0.625
include tb/bench.mk
include tools/sim.mk
include tb/scan.mk
include tools/equiv.mk
include flow/metal/metal.mk
include tools/metal.mk

.PHONY: all ci ci-signoff ci-model ci-flow signoff early checks

all: handoff handoff_checks checks check_layers picture macro_bound

# Own checks on the placed design
checks: check_floorplan grid_tracks scan_sim

# Constraints and taps on the placed design
early: $(LAYOUT_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_place.def

# The landing checks, in three groups side by side: the sign-off command's
# lock, design, testbench, coverage and mutant checks; the reference model,
# the four-state check and the bench with the SRAM access counts; and the flow
# at full size through routing and the GDS, with the own checks, equivalence
# of the last netlist and constraints and taps on the placed design. The
# picture and the timing views are left to make.
ci:
	$(MAKE) -j3 --output-sync=target ci-signoff ci-model ci-flow

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-model:
	$(MAKE) model xcheck bench

ci-flow:
	$(MAKE) checks check_layers check_abstract check_layer_restriction
	$(MAKE) check_final check_scan_enable check_power_feed check_spares
	$(MAKE) layout-equiv LAYOUT_EQUIV_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v
	$(MAKE) early

# The reset and crossing runs again at the 1.40 GHz grade's period, which the
# same layout serves, with the same bench binary
BENCH_1400_RUNS := $(filter test=registers test=reset% test=busy_dropped,$(BENCH_RUNS))

.PHONY: bench_1400
bench: bench_1400
# The access count run at 0.714 ns writes the same log as the one at 0.625 ns,
# so it waits for that one: under make -j in CI the two ran at once, and the
# first read a torn log and failed (CI run of commit 5bfbc49).
bench_1400: $(BENCH_BINARY) $(ACCESS_BINARY) access_count
	mkdir -p $(BENCH_DIR)/period_0.714
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_PERIOD=0.714 BENCH_DIR=$(BENCH_DIR)/period_0.714 \
	  BENCH_BINARY=$(BENCH_BINARY) ACCESS_DIR=$(ACCESS_DIR) BENCH_RUNS="$(BENCH_1400_RUNS)"

# Full rebuild, the own checks and the sign-off of the layout
signoff: all
	$(MAKE) check_final check_scan_enable check_power_feed check_spares xcheck model bench
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
