# Inanga-HDN implementation: synthesis to placement, checks and early sign-off

FLOW_DIR := build/flow
THREADS := 8
include tools/tools.mk
$(shell mkdir -p $(FLOW_DIR)/synth)

# Sources come from design.json; SOURCES on the command line replaces them
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SETUP := flow/settings.tcl flow/setup.tcl
SDC := constraints/func.sdc
.DEFAULT_GOAL := place

.PHONY: synth floorplan pdn global_place place early equivalence check-floorplan test-check-floorplan ci-flow test-ci-flow clean-flow

# A stage runs again only when the content of its inputs or its command changes. Its stamp holds the SHA-256 of
# both, and is written only when the stage has finished.
# $(call stage,NAME,INPUT FILES,COMMAND)
define stage
	$(file >$(FLOW_DIR)/$(1).cmd,$(3))
	@sum=$$(cat $(FLOW_DIR)/$(1).cmd $(2) | sha256sum | cut -d' ' -f1); \
	stamp=$(FLOW_DIR)/$(1).sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $$stamp; echo "$(1): running"; \
		( $(3) ) && echo $$sum > $$stamp; \
	fi; \
	test -f $$stamp
endef

$(FLOW_DIR)/sources.f: FORCE
	@mkdir -p $(FLOW_DIR)/synth
	@printf '%s\n' $(abspath $(SOURCES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(FLOW_DIR)/sources.f
	$(call stage,1_synth,$(SOURCES) $(FLOW_DIR)/sources.f tools/synth.tcl $(SDC),$(SYNTH_CMD))
	$(call stage,1_synth_load,$(FLOW_DIR)/synth/inanga_hdn.v flow/synth.tcl $(SETUP) $(SDC),$(call STAGE_CMD,synth))
	@grep -h '^FIGURE' $(FLOW_DIR)/synth.log

floorplan: synth
	$(call stage,2_floorplan,$(FLOW_DIR)/1_synth.odb flow/floorplan.tcl flow/scan_swap.tcl $(SETUP) $(SDC),$(call STAGE_CMD,floorplan))

pdn: floorplan
	$(call stage,3_pdn,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(SETUP) $(SDC),$(call STAGE_CMD,pdn))

global_place: pdn
	$(call stage,4_global_place,$(FLOW_DIR)/3_pdn.odb flow/global_place.tcl $(SETUP) $(SDC),$(call STAGE_CMD,global_place))

place: global_place
	$(call stage,5_place,$(FLOW_DIR)/4_global_place.odb flow/place.tcl flow/figures.tcl $(SETUP) $(SDC),$(call STAGE_CMD,place))
	@grep -h '^FIGURE' $(FLOW_DIR)/place.log

# Sign-off of constraints and taps on the placed DEF
early: place
	$(EARLY_CMD)

# Equivalence of the placed netlist with the RTL
equivalence: place
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(EQ_REF_CMD)
	$(EQ_NETLIST_CMD)
	@$(EQ_JOB_CMD)
	@$(EQ_CMD)

# Placed design against the floorplan and scan targets
check-floorplan: place
	$(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/5_place.def)

# The check must fail on a placed DEF with one filtered-stream pin moved to the west edge
test-check-floorplan: place
	python3 scripts/move_pin.py $(FLOW_DIR)/5_place.def 'filt_tdata[0]' west > $(FLOW_DIR)/bad_pin.def
	@if $(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/bad_pin.def) > $(FLOW_DIR)/bad_pin.log 2>&1; then \
		echo "check-floorplan passed a DEF with a pin on the wrong edge"; exit 1; \
	else \
		grep 'FAIL' $(FLOW_DIR)/bad_pin.log; echo "check-floorplan failed the bad DEF, as it must"; \
	fi

# CI: the flow through global placement, with its constraint, macro and supply checks
ci-flow: global_place
	$(FLOW_CHECK_CMD)

# The flow checks must fail on constraints with an unconstrained output and a port that does not exist, and
# on a layout with two overlapping SRAMs and a cell cut off its supply
test-ci-flow: global_place
	sed '/set_output_delay.*filt_ports/d' $(SDC) > $(FLOW_DIR)/bad.sdc
	echo 'set_false_path -to [get_ports filt_valid]' >> $(FLOW_DIR)/bad.sdc
	$(SPOIL_CMD)
	@if CHECK_SDC=$(FLOW_DIR)/bad.sdc CHECK_DB=$(FLOW_DIR)/spoiled.odb $(FLOW_CHECK) > $(FLOW_DIR)/bad_flow.log 2>&1; then \
		echo "the flow checks passed a bad input"; exit 1; \
	else \
		grep '^FAIL' $(FLOW_DIR)/bad_flow.log | cut -c1-160; echo "the flow checks failed the bad input, as they must"; \
	fi

clean-flow:
	rm -rf $(FLOW_DIR)/[0-9]_* $(FLOW_DIR)/*.sha256 $(FLOW_DIR)/*.log $(FLOW_DIR)/*.cmd $(FLOW_DIR)/figures.txt $(FLOW_DIR)/bad* $(FLOW_DIR)/spoiled.odb $(FLOW_DIR)/*.rpt $(FLOW_DIR)/synth $(EQ_DIR)

FORCE:
