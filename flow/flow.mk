# Platform, synthesis and the settings that later stages share

DESIGN       := cavern_mts
FLOW_HOME    ?= /opt/orfs/flow
BUILD_DIR    := $(CURDIR)/build/$(DESIGN)
PLATFORM_DIR := $(CURDIR)/build/platform/asap7_m7
FLOW_THREADS := 4
SORT_BLOCK   ?=

# Restricted platform
PLATFORM_STAMP := $(PLATFORM_DIR)/SOURCE

.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): flow/restrict_layers.tcl
	tclsh flow/restrict_layers.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

# Synthesis
# The clock gate wrapper is replaced by its cell view.
RTL_SOURCES   := $(sort $(wildcard rtl/*.v))
SYNTH_SOURCES := $(filter-out rtl/mts_clock_gate.v,$(RTL_SOURCES)) flow/cells/mts_clock_gate.v
SDC_FILES     := $(wildcard constraints/*.sdc)
SYNTH_SDC     := constraints/func.sdc
SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(BUILD_DIR)/synth.v
SYNTH_EQUIV_DIR := $(BUILD_DIR)/synth_equiv

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout stages
NETLIST    := $(SYNTH_NETLIST)
SDC_FILE   := $(CURDIR)/$(SYNTH_SDC)
SHIFT_SDC  := $(CURDIR)/constraints/shift.sdc
LAYOUT_DIR := $(BUILD_DIR)/layout

export DESIGN PLATFORM_DIR FLOW_THREADS SORT_BLOCK
export SYNTH_SOURCES SYNTH_SDC SYNTH_DIR SYNTH_NETLIST
export NETLIST SDC_FILE SHIFT_SDC LAYOUT_DIR

include tools/flow.mk
