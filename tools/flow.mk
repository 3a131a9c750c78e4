# Command lines of synthesis and its equivalence check

SYNTH_LIBS = $(realpath $(foreach flavor,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib)

# Synthesis
$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SDC_FILES) tools/synth.tcl $(PLATFORM_STAMP)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(counts|Note: \[FLOW-04[0-2]\])' $(SYNTH_DIR)/synth.log || true

# Equivalence of the netlist with the synthesis sources
# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the resolved folder with its inputs one level down. The reference
# holds x where a case has no default, which the job takes as free.
.PHONY: synth-equiv
synth-equiv: $(SYNTH_NETLIST)
	rm -rf $(SYNTH_EQUIV_DIR)
	mkdir -p $(SYNTH_EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  -o $(SYNTH_EQUIV_DIR)/in/ref.v --findings $(SYNTH_EQUIV_DIR)/in/ref.findings \
	  $(SYNTH_SOURCES) > $(SYNTH_EQUIV_DIR)/ref.log 2>&1 || { cat $(SYNTH_EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(SYNTH_EQUIV_DIR)/in/synth.v
	cp -r $(SYNTH_DIR)/hints $(SYNTH_EQUIV_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files:"; \
	  $(foreach lib,$(SYNTH_LIBS),echo "  - '$(lib)'";) \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fabric_clk']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(SYNTH_EQUIV_DIR)/job.yaml
	cd $$(cd $(SYNTH_EQUIV_DIR) && pwd -P) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(SYNTH_EQUIV_DIR)/run.log; exit $$status

# Cell count by unit, from a build that keeps the hierarchy (for the plan)
.PHONY: unit-counts
unit-counts: $(SYNTH_SOURCES) $(SDC_FILES) tools/synth.tcl $(PLATFORM_STAMP)
	mkdir -p $(BUILD_DIR)/synth_units
	SYNTH_BY_UNIT=1 SYNTH_DIR=$(BUILD_DIR)/synth_units SYNTH_NETLIST=$(BUILD_DIR)/synth_units/units.v \
	  gatesyn tools/synth.tcl > $(BUILD_DIR)/synth_units/synth.log 2>&1 || { tail -30 $(BUILD_DIR)/synth_units/synth.log; exit 1; }
	grep -E '^(=== |  *[0-9]+ +[0-9.]+ cells)' $(BUILD_DIR)/synth_units/cell_usage_by_unit.txt
