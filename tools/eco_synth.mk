# Synthesis of the release 1.4 copy with tools/synth.tcl, as tools/flow.mk
# runs it for the release's own sources

ECO_SYNTH_DIR     := $(CURDIR)/$(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(CURDIR)/$(ECO_DIR)/synth.v

# The copy exists only once its stamp is made, so the list is read in the recipe
ECO_SYNTH_SOURCES = $(filter-out %/mts_clock_gate.v,$(sort $(wildcard $(ECO_SRC)/rtl/*.v))) flow/cells/mts_clock_gate.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(SDC_FILES) tools/synth.tcl $(PLATFORM_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)" SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$@ \
	  gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(counts|Note: \[FLOW-04[0-2]\])' $(ECO_SYNTH_DIR)/synth.log || true
