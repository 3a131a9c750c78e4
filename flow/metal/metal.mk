# Metal-only change on the finished block, from two lists of connections:
# the spare pins that the change uses (METAL_SPARES_USED) and the pins of
# the block's own cells that move to another net (METAL_REWIRED). Included
# from the top Makefile.

METAL_DIR         := build/metal
METAL_LAYOUT_DIR  := $(CURDIR)/$(METAL_DIR)/layout
METAL_HANDOFF_DIR := $(CURDIR)/$(METAL_DIR)/handoff
METAL_FINAL_DEF   := $(CURDIR)/$(METAL_DIR)/final.def
METAL_FINAL_GDS   := $(CURDIR)/$(METAL_DIR)/final.gds
METAL_BASE_OK     := $(METAL_LAYOUT_DIR)/base.ok
# The change's lists, and the SHA-256 record of the signed-off base layout
METAL_SPARES_USED ?=
METAL_REWIRED     ?=
METAL_BASE_RECORD ?=

export ECO_LAYOUT_DIR := $(METAL_LAYOUT_DIR)
export ECO_SPARES_USED := $(METAL_SPARES_USED)
export ECO_REWIRED := $(METAL_REWIRED)

.PHONY: metal-base metal-layout metal-handoff metal-checks

# The change starts only from the base layout exactly as it was signed off
metal-base: $(METAL_BASE_OK)

$(METAL_BASE_OK): $(FINAL_DEF) $(FINAL_GDS) $(METAL_BASE_RECORD)
	@test -n "$(METAL_SPARES_USED)" -a -n "$(METAL_REWIRED)" -a -n "$(METAL_BASE_RECORD)" \
	  || { echo "metal: METAL_SPARES_USED, METAL_REWIRED and METAL_BASE_RECORD must be given"; exit 1; }
	mkdir -p $(METAL_LAYOUT_DIR)
	sha256sum -c $(METAL_BASE_RECORD) || { echo "metal: the rebuilt base is not the signed-off layout"; exit 1; }
	touch $@

$(METAL_LAYOUT_DIR)/final.def: $(METAL_LAYOUT_DIR)/change.def $(METAL_LAYOUT_DIR)/routed.def flow/metal/splice_routes.py
	python3 flow/metal/splice_routes.py $(METAL_LAYOUT_DIR)/change.def $(METAL_LAYOUT_DIR)/routed.def \
	  $(METAL_LAYOUT_DIR)/nets.txt $@

# The finished change is built like the base from here on, with make's own
# rules on the change's folders
METAL_MAKE := $(MAKE) --no-print-directory LAYOUT_DIR=$(METAL_LAYOUT_DIR) HANDOFF_DIR=$(METAL_HANDOFF_DIR) \
  FINAL_DEF=$(METAL_FINAL_DEF) FINAL_GDS=$(METAL_FINAL_GDS) MODEL_CHECK_DIR=$(CURDIR)/$(METAL_DIR)/model_check \
  -o $(METAL_LAYOUT_DIR)/9_final.odb

metal-layout: $(METAL_FINAL_DEF)
	mkdir -p $(METAL_LAYOUT_DIR)/logs
	$(METAL_MAKE) gds

# The abstract and the mode constraints are the base's, since the change
# moves no pin and no constraint. The views and SPEF are the change's own.
METAL_HANDOFF_FROM_BASE := $(DESIGN).lef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc restrict_layers.tcl README.rst

metal-handoff: metal-layout $(addprefix $(HANDOFF_DIR)/,$(METAL_HANDOFF_FROM_BASE))
	mkdir -p $(METAL_HANDOFF_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(METAL_HANDOFF_FROM_BASE)) $(METAL_HANDOFF_DIR)/
	cp $(METAL_FINAL_GDS) $(METAL_HANDOFF_DIR)/$(DESIGN).gds
	$(METAL_MAKE) views

# The spares against placement and the change's list, and the hand-off
# checks on the change's views
metal-checks: metal-handoff
	$(MAKE) --no-print-directory check_spares FINAL_DEF=$(METAL_FINAL_DEF) SPARES_USED=$(METAL_SPARES_USED)
	$(METAL_MAKE) handoff_checks
