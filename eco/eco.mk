# Release 1.4: the patch in eco/ applied to a copy of the sources, and the
# function checks on that copy. Included from the top Makefile.

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_STAMP    := $(ECO_SRC)/.applied
ECO_TREES    := rtl model tb tests
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_FILES    := $(shell find eco/files -type f)
ECO_INPUTS   := $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*')

# The copy's bench runs are those of its own make files, so a run or rule
# added there runs on the copy too. A rule that lives in another make file
# is added here with its file, and a tree that it reads to ECO_TREES.
ECO_BENCH_MAKEFILES ?= tb/bench.mk
ECO_BENCH_TARGETS   ?= bench

.PHONY: eco-src eco-bench eco-model eco-xcheck eco-function

eco-src: $(ECO_STAMP)

# A hunk that needs fuzz, or one that fails, stops the build
$(ECO_STAMP): $(ECO_PATCHES) $(ECO_FILES) $(ECO_INPUTS) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -c --exclude=__pycache__ $(ECO_TREES) | tar -x -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco: $$patch does not apply cleanly"; exit 1; }; \
	done
	cp -r eco/files/. $(ECO_SRC)/
	touch $@

eco-bench: $(ECO_STAMP)
	$(MAKE) -C $(ECO_SRC) $(addprefix -f ,$(ECO_BENCH_MAKEFILES)) SHELL=/bin/bash \
	  BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench $(ECO_BENCH_TARGETS)

eco-model: $(ECO_STAMP)
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk SHELL=/bin/bash BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench model

eco-xcheck: $(ECO_STAMP)
	$(MAKE) -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk SHELL=/bin/bash XCHECK_DIR=$(CURDIR)/$(ECO_DIR)/xcheck xcheck

# Every function check of release 1.4 on the patched copy
eco-function:
	$(MAKE) eco-model
	$(MAKE) eco-xcheck
	$(MAKE) eco-bench

# Release 1.4's metal-only change on release 1.3's finished block
ECO_LAYOUT_DIR  := $(CURDIR)/$(ECO_DIR)/layout
ECO_HANDOFF_DIR := $(CURDIR)/$(ECO_DIR)/handoff
ECO_FINAL_DEF   := $(CURDIR)/$(ECO_DIR)/final.def
ECO_FINAL_GDS   := $(CURDIR)/$(ECO_DIR)/final.gds
ECO_BASE_RECORD := runs/signoff_08.sha256
ECO_SPARES_USED := eco/spares_used.txt
ECO_REWIRED     := eco/rewired.txt
ECO_BASE_OK     := $(ECO_LAYOUT_DIR)/base.ok

export ECO_LAYOUT_DIR ECO_SPARES_USED ECO_REWIRED

.PHONY: eco-base eco-layout eco-handoff eco-checks

# The change starts only from release 1.3's layout exactly as it was signed off
eco-base: $(ECO_BASE_OK)

$(ECO_BASE_OK): $(FINAL_DEF) $(FINAL_GDS) $(ECO_BASE_RECORD)
	mkdir -p $(ECO_LAYOUT_DIR)
	sha256sum -c $(ECO_BASE_RECORD) || { echo "eco: the rebuilt base is not release 1.3's signed-off layout"; exit 1; }
	touch $@

$(ECO_LAYOUT_DIR)/final.def: $(ECO_LAYOUT_DIR)/change.def $(ECO_LAYOUT_DIR)/routed.def eco/splice_routes.py
	python3 eco/splice_routes.py $(ECO_LAYOUT_DIR)/change.def $(ECO_LAYOUT_DIR)/routed.def \
	  $(ECO_LAYOUT_DIR)/nets.txt $@

# The finished change is built like the base from here on, with make's own
# rules on the change's folders.
ECO_MAKE := $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) MODEL_CHECK_DIR=$(CURDIR)/$(ECO_DIR)/model_check \
  -o $(ECO_LAYOUT_DIR)/9_final.odb

eco-layout: $(ECO_FINAL_DEF)
	mkdir -p $(ECO_LAYOUT_DIR)/logs
	$(ECO_MAKE) gds

# The abstract and the mode constraints are release 1.3's, since the change
# moves no pin and no constraint. The views and SPEF are the change's own.
ECO_HANDOFF_FROM_BASE := $(DESIGN).lef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc restrict_layers.tcl README.rst

eco-handoff: eco-layout $(addprefix $(HANDOFF_DIR)/,$(ECO_HANDOFF_FROM_BASE))
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(ECO_HANDOFF_FROM_BASE)) $(ECO_HANDOFF_DIR)/
	cp $(ECO_FINAL_GDS) $(ECO_HANDOFF_DIR)/$(DESIGN).gds
	$(ECO_MAKE) views

# The spares against placement and the change's list, and the hand-off
# checks on the change's views
eco-checks: eco-handoff
	python3 eco/spares_plan.py $(HANDOFF_DIR)/$(DESIGN).v $(ECO_DIR)/spares_used.txt
	cmp -s $(ECO_DIR)/spares_used.txt $(ECO_SPARES_USED) \
	  || { echo "eco: $(ECO_SPARES_USED) is not the plan on this netlist (eco/spares_plan.py)"; exit 1; }
	$(MAKE) --no-print-directory check_spares FINAL_DEF=$(ECO_FINAL_DEF) SPARES_USED=$(ECO_SPARES_USED)
	$(ECO_MAKE) handoff_checks
