# Cavern-MTS build: synthesis, layout, testbench and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

# Sources whose content did not change keep their old dates
KEEP_DATES := $(shell python3 flow/keep_dates.py)

SIGNOFF_CONFIG := signoff/cavern_mts.toml
ECO_SIGNOFF_CONFIG := signoff/cavern_mts_eco.toml
# For example --record, to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

include flow/flow.mk
include flow/layout.mk
include flow/route.mk
include flow/grade.mk
include tb/bench.mk
include tools/sim.mk
include tb/scan.mk
include tools/equiv.mk
include eco/eco.mk
include tools/eco_synth.mk
include tools/eco_layout.mk

.PHONY: all ci ci-signoff ci-model ci-flow signoff early checks

all: handoff handoff_checks checks check_layers picture macro_bound

# Own checks on the placed design
checks: check_floorplan grid_tracks scan_sim

# Constraints and taps on the placed design
early: $(LAYOUT_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_place.def

# The landing checks, in three groups side by side: the sign-off command's
# lock, design, testbench, coverage and mutant checks; the reference model, the
# four-state check, the SRAM access counts and the function checks of the
# release 1.4 copy; and the flow at full size through routing and the GDS,
# with the own checks, equivalence of the last netlist and constraints and taps
# on the placed design. The picture and the timing views are left to make.
ci:
	$(MAKE) -j3 --output-sync=target ci-signoff ci-model ci-flow

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-model:
	$(MAKE) model xcheck access_count
	$(MAKE) eco-function

ci-flow:
	$(MAKE) checks check_layers check_abstract check_layer_restriction
	$(MAKE) check_final check_scan_enable check_power_feed check_spares
	$(MAKE) layout-equiv LAYOUT_EQUIV_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v
	$(MAKE) early
	$(MAKE) eco-checks

# Full rebuild, the own checks and sign-off of release 1.3's layout, then
# release 1.4's metal change on it and the sign-off of the change
signoff: all
	$(MAKE) check_final check_scan_enable check_power_feed check_spares xcheck model bench
	$(MAKE) eco-function eco-synth
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
