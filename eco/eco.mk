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
