# Layout stages on the place-and-route tool

LAYOUT_DIR   ?= $(CURDIR)/build/cavern_mts/layout
FLOW_THREADS ?= 4
LAYOUT_RUN   := laypnr -threads $(FLOW_THREADS) -no_splash -exit
LAYOUT_SHARED := flow/config.tcl flow/setup.tcl

# Each stage saves a database; a stage reruns only when it or an earlier one changed.
define layout_stage
	mkdir -p $(LAYOUT_DIR)/logs
	@start=$$(date +%s); \
	$(LAYOUT_RUN) $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/logs/runtime.txt
endef

$(LAYOUT_DIR)/2_floorplan.odb: $(NETLIST) $(SDC_FILES) $(LAYOUT_SHARED) flow/floorplan.tcl
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_floorplan.odb flow/pdn.tcl
	$(call layout_stage,flow/pdn.tcl,3_pdn)

$(LAYOUT_DIR)/4_scan.odb: $(LAYOUT_DIR)/3_pdn.odb flow/scan.tcl
	$(call layout_stage,flow/scan.tcl,4_scan)

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/4_scan.odb flow/place.tcl flow/spares.tcl flow/report_placed.tcl
	$(call layout_stage,flow/place.tcl,5_place)
	cat $(LAYOUT_DIR)/reports/5_place_summary.txt

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@

.PHONY: floorplan pdn scan place
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
scan: $(LAYOUT_DIR)/4_scan.odb
place: $(LAYOUT_DIR)/5_place.odb
