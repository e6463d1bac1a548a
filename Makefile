# Inanga-HDN implementation: synthesis to placement, checks and early sign-off

FLOW_DIR := build/flow
THREADS := 8
include tools/tools.mk
include ci.mk
include checks.mk
include views.mk
include tools/mutant_proof.mk
include tools/mutant_proof_flat.mk
include tools/lp_proof.mk
include eco/eco.mk
include eco2/eco2.mk
include eco3/eco3.mk
include 1g25/1g25.mk
include compact/compact.mk
include lp/lp.mk
include lp/bench.mk
include wide/wide.mk
$(shell mkdir -p $(FLOW_DIR)/synth)

# Sources come from design.json; SOURCES on the command line replaces them
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SETUP := flow/settings.tcl flow/setup.tcl tools/hooks/layout_options.tcl
SDC := constraints/func.sdc
.DEFAULT_GOAL := place

.PHONY: synth floorplan pdn global_place place cts global_route route finish signoff check-clock test-check-clock early ir-estimate equivalence check-floorplan check-floorplan-final test-check-floorplan ci-flow test-ci-flow clean-flow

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
	$(call stage,4_global_place,$(FLOW_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(SETUP) $(SDC),$(call STAGE_CMD,global_place))

place: global_place
	$(call stage,5_place,$(FLOW_DIR)/4_global_place.odb flow/place.tcl flow/figures.tcl $(SETUP) $(SDC),$(call STAGE_CMD,place))
	@grep -h '^FIGURE' $(FLOW_DIR)/place.log

cts: place
	$(call stage,6_cts,$(FLOW_DIR)/5_place.odb $(FLOW_DIR)/4_scan_chains.tsv flow/cts.tcl flow/scan_ends.tcl flow/figures.tcl $(SETUP) $(SDC),$(call STAGE_CMD,cts))
	@grep -h '^FIGURE\|^SRAM clock' $(FLOW_DIR)/cts.log

global_route: cts
	$(call stage,7_global_route,$(FLOW_DIR)/6_cts.odb flow/global_route.tcl flow/figures.tcl $(SETUP) $(SDC),$(call STAGE_CMD,global_route))
	@grep -h '^FIGURE' $(FLOW_DIR)/global_route.log

route: global_route
	$(call stage,8_detail_route,$(FLOW_DIR)/7_global_route.odb flow/detail_route.tcl flow/figures.tcl $(SETUP) $(SDC),$(call STAGE_CMD,detail_route))
	@grep -h '^FIGURE' $(FLOW_DIR)/detail_route.log
	$(call stage,8_eco,$(FLOW_DIR)/8_detail_route.odb flow/eco.tcl flow/figures.tcl $(SETUP) $(SDC),$(call STAGE_CMD,eco))
	@grep -h '^FIGURE' $(FLOW_DIR)/eco.log

# Fill, final database, DEF, netlist, SPEF and abstract; then each corner's view, the GDS and a picture
finish: route
	$(call stage,9_finish,$(FLOW_DIR)/8_eco.odb flow/finish.tcl flow/scan_trace.tcl flow/figures.tcl $(SETUP) $(SDC),$(call STAGE_CMD,finish))
	$(call stage,9_view_slow,$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call VIEW_CMD,slow))
	$(call stage,9_view_fast,$(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call VIEW_CMD,fast))
	$(call stage,9_gds,$(FLOW_DIR)/final/inanga_hdn.def flow/gds.py,$(GDS_CMD))
	$(call stage,9_picture,$(FLOW_DIR)/final/inanga_hdn.def flow/picture.tcl,$(PICTURE_CMD))
	@grep -h '^FIGURE' $(FLOW_DIR)/finish.log

# Clock arrival at the port registers, SRAM clock pins and lane registers, on the final routed block
check-clock: finish
	$(call CLOCK_CHECK_CMD,$(FLOW_DIR)/9_final.odb,$(FLOW_DIR)/final/inanga_hdn.spef) > $(FLOW_DIR)/check_clock.log 2>&1; \
		status=$$?; grep -h '^parasitics\|^registers\|^pass\|^FAIL\|^check_clock' $(FLOW_DIR)/check_clock.log; exit $$status

# The clock check must fail on the tree stage with one SRAM clock pin moved back onto the clock port's net
test-check-clock: cts
	$(SPOIL_CLOCK_CMD)
	@if $(call CLOCK_CHECK_CMD,$(FLOW_DIR)/spoiled_clock.odb) > $(FLOW_DIR)/bad_clock.log 2>&1; then \
		echo "check_clock passed a bad input"; exit 1; \
	else \
		grep '^FAIL' $(FLOW_DIR)/bad_clock.log; echo "check_clock failed the bad input, as it must"; \
	fi

# Everything from synthesis to the hand-off views of releases 1.0 to 1.3, of the 1.25 GHz grade (release 2.0),
# the compact derivative (release 3.0), the low-power derivative (release 3.1) and the wide-memory derivative
# (release 4.0), the project's own checks of each, then the eight sign-offs, one whole sign-off at a time, after
# a check that the disk holds what they need, and last the power of releases 3.0, 3.1 and 4.0 on the
# sensor-rate run with the power targets of 3.1 and 4.0. The checks run first because the sign-offs' fault
# checks patch the sources and the patched copies in place, which the four-state runs and the proofs read. All
# of them run; the target fails if any of them failed.
SIGNOFF_OUT := build/signoff_make
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: check-space finish eco-finish eco2-finish eco3-finish eco3-synth grade-finish compact-finish lp-finish \
	wide-finish
	@status=0; \
	for check in ci-flow check-floorplan check-floorplan-final check-clock scan-shift check-targets fourstate test-fourstate views \
		eco-checks eco-fourstate eco-views eco2-checks eco2-views eco3-checks eco3-fourstate eco3-views \
		grade-checks grade-views compact-checks compact-views lp-checks lp-views wide-checks wide-views; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "Sign-offs of 1.0, 1.1, 1.2, 1.3, 2.0, 3.0, 3.1 and 4.0:"; \
	$(call SIGNOFF_CMD,$(SIGNOFF_OUT)) $(SIGNOFF_ARGS) > $(FLOW_DIR)/signoff.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(FLOW_DIR)/signoff.log; \
	$(MAKE) --no-print-directory -o eco-finish eco-signoff || status=1; \
	$(MAKE) --no-print-directory -o eco2-finish eco2-signoff || status=1; \
	$(MAKE) --no-print-directory -o eco3-finish -o eco3-synth eco3-signoff || status=1; \
	$(MAKE) --no-print-directory -o grade-finish grade-signoff || status=1; \
	$(MAKE) --no-print-directory -o compact-finish compact-signoff || status=1; \
	$(MAKE) --no-print-directory -o lp-finish lp-signoff || status=1; \
	$(MAKE) --no-print-directory -o wide-finish wide-signoff || status=1; \
	$(MAKE) --no-print-directory lp-sensor-power || status=1; \
	$(MAKE) --no-print-directory lp-power-targets || status=1; \
	$(MAKE) --no-print-directory wide-sensor-power || status=1; \
	$(MAKE) --no-print-directory wide-power-targets || status=1; \
	exit $$status

# Free space for the release run, checked before anything is built. Each sign-off's fault checks plant their
# patches in a copy of the checkout, build folder included, so the disk must hold the build folder of all eight
# levels twice over, with room to spare. The seven released levels leave about 35 GB by the last sign-off. The
# wide-memory derivative adds about 6 GB, measured with du -s: 2.7 GB in build/wide after its flow, checks and
# views, and 3.2 GB in the folder of its whole sign-off. That makes about 41 GB, 82 GB twice over.
SIGNOFF_FREE_GB := 90
.PHONY: check-space test-check-space
check-space:
	@mkdir -p $(FLOW_DIR)
	@free=$$(df -BG --output=avail $(FLOW_DIR)/ | tail -1 | tr -dc '0-9'); \
	if [ -z "$$free" ]; then echo "check-space: no free space read for $(FLOW_DIR)"; exit 1; fi; \
	if [ $$free -lt $(SIGNOFF_FREE_GB) ]; then \
		echo "check-space: $$free GB free under $(FLOW_DIR), the release run needs $(SIGNOFF_FREE_GB) GB"; exit 1; \
	fi; \
	echo "check-space: $$free GB free under $(FLOW_DIR), at least $(SIGNOFF_FREE_GB) GB needed"

# The space check must fail when it asks for more than any disk here holds
test-check-space:
	@if $(MAKE) --no-print-directory check-space SIGNOFF_FREE_GB=100000; then \
		echo "check-space passed with too little space"; exit 1; \
	else \
		echo "check-space failed with too little space, as it must"; \
	fi

# Static drop of the grid on the placed design, fed at the sign-off bumps of the level
IR_LEVEL ?= inanga_hdn
IR_INPUT ?= $(FLOW_DIR)/5_place.def
IR_LOGIC_MW ?= 10.9
ir-estimate: place
	IR_DB=$(IR_INPUT) IR_OUT=$(FLOW_DIR)/ir_estimate IR_LEVEL=$(IR_LEVEL) IR_LOGIC_MW=$(IR_LOGIC_MW) $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/ir_estimate.tcl \
		> $(FLOW_DIR)/ir_estimate.log 2>&1 || { tail -20 $(FLOW_DIR)/ir_estimate.log; exit 1; }
	@grep -h '^IR' $(FLOW_DIR)/ir_estimate.log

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

# Placed design against the floorplan and scan targets, and the routed block again
check-floorplan: place
	$(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/5_place.def)

check-floorplan-final: finish
	$(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/final/inanga_hdn.def)

# The check must fail on a placed DEF with one filtered-stream pin moved to the west edge, and on the power grid's
# DEF, whose scan flops are not yet stitched
test-check-floorplan: place
	python3 scripts/move_pin.py $(FLOW_DIR)/5_place.def 'filt_tdata[0]' west > $(FLOW_DIR)/bad_pin.def
	@if $(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/bad_pin.def) > $(FLOW_DIR)/bad_pin.log 2>&1; then \
		echo "check-floorplan passed a DEF with a pin on the wrong edge"; exit 1; \
	else \
		grep 'FAIL' $(FLOW_DIR)/bad_pin.log; echo "check-floorplan failed the bad DEF, as it must"; \
	fi
	@if $(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/3_pdn.def) > $(FLOW_DIR)/bad_chains.log 2>&1; then \
		echo "check-floorplan passed a DEF without scan chains"; exit 1; \
	else \
		grep 'FAIL scan' $(FLOW_DIR)/bad_chains.log; echo "check-floorplan failed the DEF without chains, as it must"; \
	fi
	python3 scripts/spoil_grid.py $(FLOW_DIR)/5_place.def no-m8 > $(FLOW_DIR)/bad_grid.def
	@if $(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/bad_grid.def) > $(FLOW_DIR)/bad_grid.log 2>&1; then \
		echo "check-floorplan passed a grid without M8 straps"; exit 1; \
	else \
		grep 'FAIL grid' $(FLOW_DIR)/bad_grid.log; echo "check-floorplan failed the grid without M8, as it must"; \
	fi
	python3 scripts/spoil_grid.py $(FLOW_DIR)/5_place.def signal-m8 > $(FLOW_DIR)/bad_signal.def
	@if $(call FLOORPLAN_CHECK_CMD,$(FLOW_DIR)/bad_signal.def) > $(FLOW_DIR)/bad_signal.log 2>&1; then \
		echo "check-floorplan passed a signal wire on M8"; exit 1; \
	else \
		grep 'FAIL layers' $(FLOW_DIR)/bad_signal.log; echo "check-floorplan failed the signal wire on M8, as it must"; \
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
	rm -rf $(FLOW_DIR)/[0-9]_* $(FLOW_DIR)/final $(FLOW_DIR)/spoiled_clock.odb $(FLOW_DIR)/*.sha256 $(FLOW_DIR)/*.log $(FLOW_DIR)/*.cmd $(FLOW_DIR)/figures.txt $(FLOW_DIR)/bad* $(FLOW_DIR)/spoiled.odb $(FLOW_DIR)/*.rpt $(FLOW_DIR)/synth $(EQ_DIR)

FORCE:

# Four-state simulation: no unknown output once reset has acted, and after scan shifts and a reset the outputs of
# the first run
.PHONY: fourstate test-fourstate fourstate-levels
fourstate:
	$(FOURSTATE_CMD)

# The four-state run must fail when rst_n stays high after the shifts, and when the lane's weight check is let on
# between a shift and its reset
FOURSTATE_FAULT := build/verif/fourstate_fault
test-fourstate:
	@rm -rf $(FOURSTATE_FAULT) && mkdir -p $(FOURSTATE_FAULT) && cp -r rtl $(FOURSTATE_FAULT)/ \
		&& patch -p1 -s -d $(FOURSTATE_FAULT) < tests/faults/lane_check_before_reset.patch
	@if $(MAKE) --no-print-directory fourstate FOURSTATE_ARGS=+keep_reset_high_after_shifts \
		> $(FOURSTATE_FAULT)/no_reset.log 2>&1; then \
		echo "the four-state run passed with rst_n high after the shifts"; exit 1; \
	elif grep -q '^four-state run: .* compared with the first run, [1-9][0-9]* differ' $(FOURSTATE_FAULT)/no_reset.log; then \
		grep -h 'compared with the first run' $(FOURSTATE_FAULT)/no_reset.log; \
		echo "the four-state run failed with rst_n high after the shifts, as it must"; \
	else \
		tail -3 $(FOURSTATE_FAULT)/no_reset.log; echo "the four-state run failed for another reason"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory fourstate SOURCES="$(subst rtl/,$(FOURSTATE_FAULT)/rtl/,$(SOURCES))" \
		> $(FOURSTATE_FAULT)/lane_check.log 2>&1; then \
		echo "the four-state run passed with the lane's check on before the reset"; exit 1; \
	elif grep -q 'fourstate_fault/rtl/hdn_lane.sv' build/verif/fourstate/run.log \
		&& grep -q '^FOURSTATE PASS' build/verif/fourstate/run.log; then \
		echo "the four-state run failed on the lane's check before the reset, as it must"; \
	else \
		tail -3 build/verif/fourstate/run.log; echo "the four-state run failed for another reason"; exit 1; \
	fi

# Every level's four-state run
fourstate-levels:
	$(MAKE) --no-print-directory fourstate eco-fourstate eco3-fourstate grade-fourstate compact-fourstate lp-fourstate \
		wide-fourstate
