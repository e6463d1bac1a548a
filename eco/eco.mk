# ECO 1, the minimum peak height, made on the routed 1.0 database. The 1.0 sources, constraints and stage
# scripts are used as they stand; the patched RTL and bench are a copy under build/eco1/src.

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
$(shell mkdir -p $(ECO_FLOW)/synth)
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
include tools/eco.mk

ECO_START := $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final/inanga_hdn.spef $(FLOW_DIR)/final/inanga_hdn.def

.PHONY: eco-src eco-synth eco-patch eco-layout

# Patched copy of the RTL and bench
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb $(ECO_SRC).new/
	@patch -p1 -s -d $(ECO_SRC).new < eco/rtl.patch
	@if [ -s eco/bench.patch ]; then patch -p1 -s -d $(ECO_SRC).new < eco/bench.patch; fi
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

# Synthesis of the patched RTL with the 1.0 script and constraints
eco-synth: private FLOW_DIR = $(ECO_FLOW)
eco-synth: eco-src
	@mkdir -p $(ECO_FLOW)/synth
	@printf '%s\n' $(abspath $(ECO_SOURCES)) > $(ECO_FLOW)/sources.f
	$(call stage,1_synth,$(ECO_SOURCES) $(ECO_FLOW)/sources.f tools/synth.tcl $(SDC),$(SYNTH_CMD))

# The patch: registers that the new netlist adds, with their input cones
eco-patch: eco-synth synth
	python3 eco/netlist_patch.py $(FLOW_DIR)/synth/inanga_hdn.v $(ECO_FLOW)/synth/inanga_hdn.v \
		$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.txt

# The ECO on the released database, to fill and the final netlist, DEF, SPEF and abstract
eco-layout: private FLOW_DIR = $(ECO_FLOW)
eco-layout: eco-patch finish
	$(call stage,eco1_layout,$(ECO_START) $(ECO_DIR)/patch.tcl eco/layout.tcl flow/scan_trace.tcl flow/figures.tcl \
		$(SETUP) $(SDC),$(ECO_LAYOUT_CMD))
	@grep -h '^FIGURE' $(ECO_FLOW)/layout.log

# Four-state run of the patched RTL
.PHONY: eco-fourstate
eco-fourstate: private SOURCES = $(ECO_SOURCES)
eco-fourstate: eco-src
	$(FOURSTATE_CMD)
