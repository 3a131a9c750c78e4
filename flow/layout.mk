# Layout checks and picture, on the open tools

LAYOUT_DIR   ?= $(CURDIR)/build/cavern_mts/layout
FLOW_THREADS ?= 4
OPENROAD_RUN := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

export LAYOUT_DIR

# A check that cannot run fails like one that finds a fault.
define layout_check
	mkdir -p $(LAYOUT_DIR)/reports
	$(1)=$< $(OPENROAD_RUN) $(2) > $(LAYOUT_DIR)/reports/$(3).txt 2>&1; \
	status=$$?; grep -v '^\[INFO' $(LAYOUT_DIR)/reports/$(3).txt | grep -v '^$$'; exit $$status
endef

.PHONY: check_floorplan grid_tracks picture
check_floorplan: $(LAYOUT_DIR)/5_place.def $(LAYOUT_DIR)/4_scan.def
	$(call layout_check,CHECK_DEF,flow/check_floorplan.tcl,check_floorplan)

grid_tracks: $(LAYOUT_DIR)/3_pdn.def
	$(call layout_check,GRID_DEF,flow/grid_tracks.tcl,grid_tracks)

picture: $(LAYOUT_DIR)/cavern_mts.png

$(LAYOUT_DIR)/cavern_mts.png: $(LAYOUT_DIR)/5_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1

include tools/layout.mk

