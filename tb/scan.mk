# Scan shift simulation on a gate-level netlist, included from the top Makefile after flow/flow.mk

SCAN_NETLIST ?= build/cavern_mts/layout/5_place.v
SCAN_CHAINS  ?= build/cavern_mts/layout/reports/scan_chains.txt
SCAN_DIR     ?= build/scan
SCAN_MODELS  := $(SCAN_DIR)/cells.v

SCAN_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,LVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
SCAN_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_*.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_*.lef)

# The placed netlist and the chain report come with the placement and scan stages
$(SCAN_NETLIST): $(LAYOUT_DIR)/5_place.odb
	@test -f $@

$(SCAN_CHAINS): $(LAYOUT_DIR)/4_scan.odb
	@test -f $@

# Cell models
$(SCAN_MODELS): flow/scan_models.py $(PLATFORM_STAMP)
	@mkdir -p $(SCAN_DIR)
	@python3 flow/scan_models.py -o $@ $(addprefix --lef ,$(SCAN_LEFS)) $(SCAN_LIBS)

# Shift through every chain
# The run passes only when the simulator exits cleanly and the bench ends with SCAN PASS.
.PHONY: scan_sim
scan_sim: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_shift_tb.sv tb/models/fakeram_256x128.v
	@printf '%s\n' $(abspath $(SCAN_MODELS) tb/models/fakeram_256x128.v $(SCAN_NETLIST) tb/scan_shift_tb.sv) \
	  > $(SCAN_DIR)/files.f
	@echo "scan_sim: $(SCAN_NETLIST)"
	@start=$$(date +%s.%N); status=0; \
	$(SCAN_SIMULATE) +chains=$(abspath $(SCAN_CHAINS)) > $(SCAN_DIR)/scan_sim.log 2>&1 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^chain|^scan:|ERROR|Error' $(SCAN_DIR)/scan_sim.log | head -40; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/scan_sim.log)" != "SCAN PASS" ]; then \
	  printf 'scan_sim: FAIL in %.1f s (exit %d, log in %s)\n' $$seconds $$status $(SCAN_DIR)/scan_sim.log; exit 1; \
	fi; \
	printf 'scan_sim: pass in %.1f s\n' $$seconds

include tools/scan.mk
