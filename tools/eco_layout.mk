# Stages of release 1.4's metal-only change on the place-and-route tool

ECO_RUN := laypnr -threads $(FLOW_THREADS) -no_splash -exit

# The finished change's own make runs, on its folders, leave these out
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))

$(ECO_LAYOUT_DIR)/change.def: $(ECO_BASE_OK) $(LAYOUT_DIR)/9_final.odb eco/change.tcl $(ECO_SPARES_USED) $(ECO_REWIRED) \
  $(LAYOUT_SHARED)
	$(ECO_RUN) eco/change.tcl > $(ECO_LAYOUT_DIR)/change.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/change.log; exit 1; }
	grep '^change:' $(ECO_LAYOUT_DIR)/change.log

$(ECO_LAYOUT_DIR)/routed.def: $(ECO_LAYOUT_DIR)/change.def eco/route_held.tcl flow/config.tcl
	ECO_PATCHED_DEF=$< ECO_NETS=$(ECO_LAYOUT_DIR)/nets.txt ECO_ROUTE_DRC=$(ECO_LAYOUT_DIR)/route_drc.rpt ECO_ROUTED_DEF=$@ \
	  $(ECO_RUN) eco/route_held.tcl > $(ECO_LAYOUT_DIR)/route_held.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/route_held.log; exit 1; }
	grep '^route_held:' $(ECO_LAYOUT_DIR)/route_held.log
	test ! -s $(ECO_LAYOUT_DIR)/route_drc.rpt || { echo "eco: the router left violations"; head $(ECO_LAYOUT_DIR)/route_drc.rpt; exit 1; }

$(ECO_LAYOUT_DIR)/spliced.odb: $(ECO_LAYOUT_DIR)/final.def eco/load.tcl
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_SPLICED_DEF=$< $(ECO_RUN) eco/load.tcl > $(ECO_LAYOUT_DIR)/load.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/load.log; exit 1; }

$(ECO_LAYOUT_DIR)/9_final.odb: $(ECO_LAYOUT_DIR)/spliced.odb eco/finish.tcl $(LATE_SHARED)
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) FINAL_DEF=$(ECO_FINAL_DEF) \
	  $(ECO_RUN) eco/finish.tcl > $(ECO_LAYOUT_DIR)/finish.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/finish.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/reports/9_final_summary.txt

$(ECO_FINAL_DEF) $(ECO_LAYOUT_DIR)/9_final.spef $(ECO_HANDOFF_DIR)/$(DESIGN).v: $(ECO_LAYOUT_DIR)/9_final.odb
	@test -f $@
endif
