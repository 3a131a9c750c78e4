# Equivalence of the last layout netlist with the RTL, included after flow/flow.mk

LAYOUT_EQUIV_NETLIST ?= $(LAYOUT_DIR)/5_place.v
LAYOUT_EQUIV_SOURCES ?= $(SYNTH_SOURCES)
LAYOUT_EQUIV_DIR     := $(BUILD_DIR)/layout_equiv
SCAN_OUT_PORT        := scan_out

# Liberty files as a quoted list for the job
empty :=
space := $(empty) $(empty)
comma := ,
LAYOUT_EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SYNTH_LIBS))))

# A stage writes its netlist together with its database
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb
	@test -f $@

# The proof holds scan_en low. The chains drive the scan outputs, which the
# RTL ties low, so the reference leaves them out and the netlist copy turns
# them into plain wires. Without the hints of synthesis the search ends with
# no answer on the placed netlist, so they must come from the run that wrote
# the netlist's source.
.PHONY: layout-equiv
layout-equiv: $(LAYOUT_EQUIV_NETLIST) tools/layout_equiv.yaml
	rm -rf $(LAYOUT_EQUIV_DIR)
	mkdir -p $(LAYOUT_EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port $(SCAN_OUT_PORT) \
	  -o $(LAYOUT_EQUIV_DIR)/in/ref.v --findings $(LAYOUT_EQUIV_DIR)/in/ref.findings \
	  $(LAYOUT_EQUIV_SOURCES) > $(LAYOUT_EQUIV_DIR)/ref.log 2>&1 || { cat $(LAYOUT_EQUIV_DIR)/ref.log; exit 1; }
	perl -0777 -p \
	  -e 's/^(module\s+$(DESIGN)\s*\([^)]*?)(?:\s*,\s*$(SCAN_OUT_PORT)\b|\b$(SCAN_OUT_PORT)\s*,\s*)/$$1/m;' \
	  -e 's/^(\s*)output(\s*\[\d+:\d+\])?\s+$(SCAN_OUT_PORT)\s*;/$${1}wire$${2} $(SCAN_OUT_PORT);/m;' \
	  $(LAYOUT_EQUIV_NETLIST) > $(LAYOUT_EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(LAYOUT_EQUIV_DIR)/in/hints
	sed -e 's|@DESIGN@|$(DESIGN)|' -e "s|@LIBERTY@|$(LAYOUT_EQUIV_LIBERTY)|" -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  tools/layout_equiv.yaml > $(LAYOUT_EQUIV_DIR)/job.yaml

# Proof
# eqcheck refuses paths through the build link, so it runs in the resolved folder.
	cd $$(cd $(LAYOUT_EQUIV_DIR) && pwd -P) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(LAYOUT_EQUIV_DIR)/run.log || tail -20 $(LAYOUT_EQUIV_DIR)/run.log; exit $$status
