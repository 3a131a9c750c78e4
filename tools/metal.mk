# Stages of a metal-only change on the place-and-route tool (flow/metal)

METAL_RUN := laypnr -threads $(FLOW_THREADS) -no_splash -exit

# The finished change's own make runs, on its folders, leave these out
ifneq ($(LAYOUT_DIR),$(METAL_LAYOUT_DIR))

$(METAL_LAYOUT_DIR)/change.def: $(METAL_BASE_OK) $(LAYOUT_DIR)/9_final.odb flow/metal/change.tcl $(METAL_SPARES_USED) \
  $(METAL_REWIRED) $(LAYOUT_SHARED)
	$(METAL_RUN) flow/metal/change.tcl > $(METAL_LAYOUT_DIR)/change.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/change.log; exit 1; }
	grep '^change:' $(METAL_LAYOUT_DIR)/change.log

$(METAL_LAYOUT_DIR)/routed.def: $(METAL_LAYOUT_DIR)/change.def flow/metal/route_held.tcl flow/config.tcl
	ECO_PATCHED_DEF=$< ECO_NETS=$(METAL_LAYOUT_DIR)/nets.txt ECO_ROUTE_DRC=$(METAL_LAYOUT_DIR)/route_drc.rpt ECO_ROUTED_DEF=$@ \
	  $(METAL_RUN) flow/metal/route_held.tcl > $(METAL_LAYOUT_DIR)/route_held.log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT_DIR)/route_held.log; exit 1; }
	grep '^route_held:' $(METAL_LAYOUT_DIR)/route_held.log
	test ! -s $(METAL_LAYOUT_DIR)/route_drc.rpt || { echo "metal: the router left violations"; head $(METAL_LAYOUT_DIR)/route_drc.rpt; exit 1; }

$(METAL_LAYOUT_DIR)/spliced.odb: $(METAL_LAYOUT_DIR)/final.def flow/metal/load.tcl
	LAYOUT_DIR=$(METAL_LAYOUT_DIR) ECO_SPLICED_DEF=$< $(METAL_RUN) flow/metal/load.tcl > $(METAL_LAYOUT_DIR)/load.log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT_DIR)/load.log; exit 1; }

$(METAL_LAYOUT_DIR)/9_final.odb: $(METAL_LAYOUT_DIR)/spliced.odb flow/metal/finish.tcl $(LATE_SHARED)
	LAYOUT_DIR=$(METAL_LAYOUT_DIR) HANDOFF_DIR=$(METAL_HANDOFF_DIR) FINAL_DEF=$(METAL_FINAL_DEF) \
	  $(METAL_RUN) flow/metal/finish.tcl > $(METAL_LAYOUT_DIR)/finish.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/finish.log; exit 1; }
	cat $(METAL_LAYOUT_DIR)/reports/9_final_summary.txt

$(METAL_FINAL_DEF) $(METAL_LAYOUT_DIR)/9_final.spef $(METAL_HANDOFF_DIR)/$(DESIGN).v: $(METAL_LAYOUT_DIR)/9_final.odb
	@test -f $@
endif
