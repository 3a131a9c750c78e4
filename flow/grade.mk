# Speed grade study: the layout timed at another core clock period

GRADE_PERIOD  ?= 714
GRADE_DIR     ?= $(BUILD_DIR)/grade_$(GRADE_PERIOD)
GRADE_SDC     := $(GRADE_DIR)/sdc/func.sdc
GRADE_LAYOUT  := $(GRADE_DIR)/layout
# The layout closed at the new period has no failing path, so its report
# lists the paths within this much slack instead (ps).
GRADE_WATCH   ?= 25

define grade_timing
	mkdir -p $(GRADE_DIR)/$(2)
	GRADE_STAGE=$(3) GRADE_DIR=$(GRADE_DIR)/$(2) GRADE_PERIOD=$(GRADE_PERIOD) GRADE_SLACK_LIMIT=$(4) SDC_FILE=$(GRADE_SDC) \
	  LAYOUT_DIR=$(1) $(LAYOUT_RUN) flow/grade.tcl > $(GRADE_DIR)/$(2)/$(3).log 2>&1 \
	  || { tail -20 $(GRADE_DIR)/$(2)/$(3).log; exit 1; }
	sed -n '1,/^endpoints under/p' $(GRADE_DIR)/$(2)/$(3)_paths.txt
endef

$(GRADE_SDC): $(SDC_FILES) flow/grade_sdc.py
	python3 flow/grade_sdc.py constraints $(GRADE_PERIOD) $(dir $@)

# The finished layout and its placement, as they were closed, at the new period
.PHONY: grade grade_flow
grade: $(GRADE_SDC) $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/9_final.spef flow/grade.tcl $(LAYOUT_SHARED)
	$(call grade_timing,$(LAYOUT_DIR),closed,9_final,0)
	$(call grade_timing,$(LAYOUT_DIR),closed,5_place,0)

# The flow again with the constraints at the new period, in a folder of its own
grade_flow: $(GRADE_SDC) flow/grade.tcl $(LAYOUT_SHARED)
	$(MAKE) finish LAYOUT_DIR=$(GRADE_LAYOUT) SDC_FILE=$(GRADE_SDC) HANDOFF_DIR=$(GRADE_DIR)/handoff \
	  FINAL_DEF=$(GRADE_DIR)/final.def
	$(call grade_timing,$(GRADE_LAYOUT),reclosed,5_place,0)
	$(call grade_timing,$(GRADE_LAYOUT),reclosed,9_final,$(GRADE_WATCH))
