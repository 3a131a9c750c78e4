# GDS of the finished block and the layer check, on the open tools

FINAL_GDS  := $(BUILD_DIR)/final.gds
CELL_GDS   := $(foreach flavor,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KIT_LYT    := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TOP_LAYER  := M7

include tools/route.mk

# The SRAM macro has no layout in the kit and stays an empty cell.
$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	klayout -zz -rd def_file=$(FINAL_DEF) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd cells="$(CELL_GDS)" -rd top=$(DESIGN) -rd allow_empty='fakeram_.*' \
	  -rd out=$@ -r flow/merge_gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	tail -1 $(LAYOUT_DIR)/logs/gds.log

.PHONY: gds check_layers handoff
gds: $(FINAL_GDS)

check_layers: $(FINAL_GDS) flow/check_layers.py
	python3 flow/check_layers.py $(FINAL_GDS) $(KIT_LYT) $(TOP_LAYER)

handoff: $(FINAL_GDS) views $(addprefix $(HANDOFF_DIR)/$(DESIGN).,v spef sdc lef)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN).gds
