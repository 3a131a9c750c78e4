# Clock tree, routing, ECO and finishing stages on the place-and-route tool

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
FINAL_DEF   ?= $(BUILD_DIR)/final.def
LATE_SHARED := $(LAYOUT_SHARED) flow/corners.tcl flow/extract.tcl

export HANDOFF_DIR FINAL_DEF

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_place.odb flow/cts.tcl $(LATE_SHARED)
	$(call layout_stage,flow/cts.tcl,6_cts)
	grep -v '^macro' $(LAYOUT_DIR)/reports/6_cts_summary.txt

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/6_cts.odb flow/route.tcl $(LATE_SHARED)
	$(call layout_stage,flow/route.tcl,7_route)
	cat $(LAYOUT_DIR)/reports/7_route_summary.txt

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/7_route.odb flow/eco.tcl $(LATE_SHARED)
	$(call layout_stage,flow/eco.tcl,8_eco)
	cat $(LAYOUT_DIR)/reports/8_eco_summary.txt

$(LAYOUT_DIR)/8_hold.odb: $(LAYOUT_DIR)/8_eco.odb flow/hold.tcl flow/hold_timer.tcl $(SDC_FILES) $(LATE_SHARED)
	$(call layout_stage,flow/hold.tcl,8_hold)
	cat $(LAYOUT_DIR)/reports/8_hold_summary.txt

$(LAYOUT_DIR)/9_final.odb: $(LAYOUT_DIR)/8_hold.odb flow/finish.tcl $(LATE_SHARED)
	$(call layout_stage,flow/finish.tcl,9_final)
	cat $(LAYOUT_DIR)/reports/9_final_summary.txt

$(FINAL_DEF) $(LAYOUT_DIR)/9_final.spef $(addprefix $(HANDOFF_DIR)/$(DESIGN),.v .lef _func.sdc _shift.sdc): \
  $(LAYOUT_DIR)/9_final.odb
	@test -f $@

# One session for each corner's timing view
$(HANDOFF_DIR)/$(DESIGN)_%.lib: export VIEW_CORNER = $*
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/9_final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef flow/views.tcl \
  $(LAYOUT_SHARED)
	$(call layout_stage,flow/views.tcl,views_$*)

.PHONY: cts route eco hold finish views
cts: $(LAYOUT_DIR)/6_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/8_eco.odb
hold: $(LAYOUT_DIR)/8_hold.odb
finish: $(LAYOUT_DIR)/9_final.odb
views: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

# Landing check of the finished layout
.PHONY: check_final
check_final: $(LAYOUT_DIR)/9_final.odb flow/check_final.tcl
	$(LAYOUT_RUN) flow/check_final.tcl > $(LAYOUT_DIR)/logs/check_final.log 2>&1; status=$$?; \
	grep -E '^check_final' $(LAYOUT_DIR)/logs/check_final.log; exit $$status

# Settling of scan_en at every SE pin in shift timing, at every corner
.PHONY: check_scan_enable
check_scan_enable: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/9_final.spef flow/scan_enable.tcl flow/config.tcl \
  $(SHIFT_SDC) constraints/common.sdc
	mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scan_enable.tcl > $(LAYOUT_DIR)/logs/scan_enable.log 2>&1; status=$$?; \
	grep -E '^(scan_enable|Error)' $(LAYOUT_DIR)/logs/scan_enable.log; exit $$status

# Timing views against the routed netlist: a session for each side and corner
MODEL_CHECK_DIR := $(BUILD_DIR)/model_check
MODEL_CHECK_INPUTS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.v _func.sdc _shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)

.PHONY: check_timing_model
check_timing_model: $(MODEL_CHECK_INPUTS) flow/check_timing_model.py flow/port_slacks.tcl
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)
	for corner in $(VIEW_CORNERS); do \
	  python3 flow/check_timing_model.py prepare $(HANDOFF_DIR) $$corner $(MODEL_CHECK_DIR) || exit 1; \
	  for side in routed model; do \
	    CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_DIR=$(MODEL_CHECK_DIR) $(LAYOUT_RUN) flow/port_slacks.tcl \
	      > $(MODEL_CHECK_DIR)/$${side}_$$corner.log 2>&1 || { tail -20 $(MODEL_CHECK_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 flow/check_timing_model.py compare $(HANDOFF_DIR) $(PLATFORM_DIR) $(MODEL_CHECK_DIR) $(VIEW_CORNERS)

# Clock tree and hold repair by path class, on the clock tree stage with its
# hold buffers taken out, and the clock report of the routed block
.PHONY: clock_classes clock_report
clock_classes: $(LAYOUT_DIR)/6_cts.odb flow/clock_classes.tcl $(LATE_SHARED)
	CLASS_STAGE=6_cts CLASS_STRIP=1 $(LAYOUT_RUN) flow/clock_classes.tcl > $(LAYOUT_DIR)/logs/clock_classes.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/clock_classes.log; exit 1; }
	sed -n '1,/^gate /p' $(LAYOUT_DIR)/reports/6_cts_classes.txt

clock_report: $(LAYOUT_DIR)/9_final.odb flow/clock_report.tcl $(LATE_SHARED)
	$(LAYOUT_RUN) flow/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_report.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/clock_report.log; exit 1; }
	grep -E '^(func|shift|hold buffers|csv)' $(LAYOUT_DIR)/logs/clock_report.log

# SRAM paths of the routed block with the macro's typical view scaled to the
# slow and fast corners by the kit's own cells, beside the sign-off's view.
# A slack under the least that the hand-off states fails the target.
MACRO_BOUND_DIR     := $(BUILD_DIR)/macro_bound
MACRO_BOUND_REPORT  := $(BUILD_DIR)/reports/macro_bound.txt
MACRO_BOUND_LIBRARY ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_BOUND_RUN = MACRO_BOUND_DIR=$(MACRO_BOUND_DIR) MACRO_BOUND_CORNER=$(1) MACRO_BOUND_VIEW=$(2) \
  $(LAYOUT_RUN) flow/macro_bound.tcl > $(MACRO_BOUND_DIR)/$(1)_$(2).log 2>&1 \
  || { tail -20 $(MACRO_BOUND_DIR)/$(1)_$(2).log; exit 1; }

.PHONY: macro_bound
macro_bound: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/9_final.spef $(MACRO_BOUND_LIBRARY) $(SDC_FILES) \
  flow/macro_bound.tcl flow/macro_bound.py $(LAYOUT_SHARED)
	rm -rf $(MACRO_BOUND_DIR) $(MACRO_BOUND_REPORT)
	mkdir -p $(MACRO_BOUND_DIR) $(dir $(MACRO_BOUND_REPORT))
	$(call MACRO_BOUND_RUN,typical,signoff)
	python3 flow/macro_bound.py scale $(MACRO_BOUND_DIR)/points.txt $(PLATFORM_DIR) $(MACRO_BOUND_LIBRARY) \
	  $(MACRO_BOUND_DIR)
	$(call MACRO_BOUND_RUN,slow,signoff)
	$(call MACRO_BOUND_RUN,fast,signoff)
	$(call MACRO_BOUND_RUN,slow,bound)
	$(call MACRO_BOUND_RUN,fast,bound)
	python3 flow/macro_bound.py report $(MACRO_BOUND_DIR) $(MACRO_BOUND_REPORT)

# Leakage by Vt class of the finished block, a session for each corner with
# that corner's libraries only
LEAKAGE_DIR     := $(BUILD_DIR)/leakage
LEAKAGE_REPORT  ?= $(BUILD_DIR)/reports/leakage.txt
LEAKAGE_DB      ?= $(LAYOUT_DIR)/9_final.odb
LEAKAGE_SPEF    ?= $(LAYOUT_DIR)/9_final.spef
LEAKAGE_CORNERS ?= slow typical fast

.PHONY: leakage
leakage: $(LEAKAGE_DB) $(LEAKAGE_SPEF) flow/leakage.tcl flow/config.tcl
	rm -rf $(LEAKAGE_DIR) $(LEAKAGE_REPORT)
	mkdir -p $(LEAKAGE_DIR) $(dir $(LEAKAGE_REPORT))
	for corner in $(LEAKAGE_CORNERS); do \
	  LEAKAGE_CORNER=$$corner LEAKAGE_DIR=$(LEAKAGE_DIR) LEAKAGE_DB=$(LEAKAGE_DB) LEAKAGE_SPEF=$(LEAKAGE_SPEF) \
	    $(LAYOUT_RUN) flow/leakage.tcl > $(LEAKAGE_DIR)/$$corner.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(LEAKAGE_DIR)/$$corner.log || tail -5 $(LEAKAGE_DIR)/$$corner.log; exit 1; }; \
	  grep -q "^$$corner .* total " $(LEAKAGE_DIR)/$$corner.txt \
	    || { echo "leakage: no total at $$corner"; exit 1; }; \
	done
	{ echo "# Leakage of $(notdir $(LEAKAGE_DB)) by Vt class, written by make leakage (flow/leakage.tcl)"; \
	  echo "# corner, process, class, cells, area (um2), leakage (mW), share of the block"; \
	  cat $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE_DIR)/$(corner).txt); } > $(LEAKAGE_REPORT)
	cat $(LEAKAGE_REPORT)

# The leakage recovery on a copy of the finished block, and its leakage
# beside the block's own. The flow keeps the recovery only where it cuts the
# worst corner's leakage by a tenth or more.
LEAKAGE_TRIAL_DIR := $(BUILD_DIR)/leakage_trial
export LEAKAGE_TRIAL_DIR

.PHONY: leakage_trial
leakage_trial: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/9_final.spef flow/leakage_trial.tcl flow/leakage_recovery.tcl \
  $(LATE_SHARED)
	rm -rf $(LEAKAGE_TRIAL_DIR)
	mkdir -p $(LEAKAGE_TRIAL_DIR)
	$(LAYOUT_RUN) flow/leakage_trial.tcl > $(LEAKAGE_TRIAL_DIR)/trial.log 2>&1 \
	  || { tail -20 $(LEAKAGE_TRIAL_DIR)/trial.log; exit 1; }
	cat $(LEAKAGE_TRIAL_DIR)/summary.txt
	$(MAKE) --no-print-directory leakage
	$(MAKE) --no-print-directory leakage LEAKAGE_DB=$(LEAKAGE_TRIAL_DIR)/9_final.odb \
	  LEAKAGE_REPORT=$(LEAKAGE_TRIAL_DIR)/leakage.txt
