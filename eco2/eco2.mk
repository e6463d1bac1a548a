# ECO 2, the spare cells, made on the routed 1.1 database of ECO 1. The design is ECO 1's patched design; the
# 1.0 and ECO 1 sources and scripts are used as they stand.

ECO2_DIR := build/eco2
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_TREE := $(ECO2_DIR)/tree
ECO2_VIEWS := $(ECO2_DIR)/views
ECO2_VIEWS_CHECK := $(ECO2_DIR)/views_check
$(shell mkdir -p $(ECO2_FLOW))
include tools/eco2.mk
include eco2/checks.mk

ECO2_START := $(ECO_FLOW)/9_final.odb $(ECO_FLOW)/final/inanga_hdn.spef $(ECO_FLOW)/final/inanga_hdn.def

.PHONY: eco2 eco2-layout eco2-tree eco2-finish eco2-checks eco2-views eco2-equivalence eco2-signoff test-eco2-check-flow test-spare-scan-checks

# Spares placed, tied and routed on the 1.1 database, to fill and the final netlist, DEF, SPEF and abstract
eco2-layout: private FLOW_DIR = $(ECO2_FLOW)
eco2-layout: eco-layout
	$(call stage,eco2_layout,$(ECO2_START) eco2/layout.tcl eco2/spares.tsv flow/scan_trace.tcl flow/figures.tcl \
		$(SETUP) $(SDC),$(ECO2_LAYOUT_CMD))
	@grep -h '^FIGURE' $(ECO2_FLOW)/layout.log

# The 1.0 stage scripts, run from a copy whose build/flow is the ECO 2 folder
eco2-tree:
	@rm -rf $(ECO2_TREE) && mkdir -p $(ECO2_TREE)/build && cp -r flow $(ECO2_TREE)/
	@ln -s $(abspath constraints) $(ECO2_TREE)/constraints && ln -s $(abspath tools) $(ECO2_TREE)/tools
	@ln -s $(abspath $(ECO2_FLOW)) $(ECO2_TREE)/build/flow

# Timing views at each corner, each in a session of its own, the GDS and pictures
eco2-finish: private FLOW_DIR = $(ECO2_FLOW)
eco2-finish: eco2-layout eco2-tree
	$(call stage,9_view_slow,$(ECO2_FLOW)/9_final.odb $(ECO2_FLOW)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call ECO2_VIEW_CMD,slow))
	$(call stage,9_view_fast,$(ECO2_FLOW)/9_final.odb $(ECO2_FLOW)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call ECO2_VIEW_CMD,fast))
	$(call stage,9_gds,$(ECO2_FLOW)/final/inanga_hdn.def flow/gds.py,$(GDS_CMD))
	$(call stage,9_picture,$(ECO2_FLOW)/final/inanga_hdn.def flow/picture.tcl,$(ECO2_PICTURE_CMD))
	$(call stage,eco2_picture,$(ECO_FLOW)/final/inanga_hdn.def $(ECO2_FLOW)/final/inanga_hdn.def eco/picture.py,python3 eco/picture.py $(ECO_FLOW)/final/inanga_hdn.def $(ECO2_FLOW)/final/inanga_hdn.def $(ECO2_FLOW)/excerpts/eco2_spares.png 2)

eco2: eco2-finish

# The project's own checks on the 1.2 block: constraints, macros and supplies, the floorplan on the routed DEF,
# the clock, the scan shift through every chain, the targets that sign-off does not measure and the spares. All
# run; the target fails if any failed.
eco2-checks: eco2-finish
	@status=0; \
	CHECK_DB=$(ECO2_FLOW)/9_final.odb $(FLOW_CHECK) > $(ECO2_FLOW)/check_flow.log 2>&1 || status=1; \
	grep -h '^FAIL' $(ECO2_FLOW)/check_flow.log | cut -c1-160; tail -1 $(ECO2_FLOW)/check_flow.log; \
	$(call FLOORPLAN_CHECK_CMD,$(ECO2_FLOW)/final/inanga_hdn.def) > $(ECO2_FLOW)/check_floorplan.log 2>&1 || status=1; \
	grep -h '^FAIL\|^pass\|^check_floorplan' $(ECO2_FLOW)/check_floorplan.log | cut -c1-160; \
	$(call CLOCK_CHECK_CMD,$(ECO2_FLOW)/9_final.odb,$(ECO2_FLOW)/final/inanga_hdn.spef) > $(ECO2_FLOW)/check_clock.log 2>&1 || status=1; \
	grep -h '^parasitics\|^registers\|^pass\|^FAIL\|^check_clock' $(ECO2_FLOW)/check_clock.log; \
	$(MAKE) --no-print-directory scan-shift FINAL_DIR=$(ECO2_FLOW)/final CHECKS_DIR=$(ECO2_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-targets FINAL_DIR=$(ECO2_FLOW)/final CHECKS_DIR=$(ECO2_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory -o eco2-finish check-spares || status=1; \
	exit $$status

# Equivalence of the 1.2 routed netlist with the patched RTL, as for 1.1
eco2-equivalence: private FLOW_DIR = $(ECO_FLOW)
eco2-equivalence: private EQ_DIR = $(ECO2_EQ_DIR)
eco2-equivalence: private EQ_NETLIST = $(ECO2_FLOW)/final/inanga_hdn.v
eco2-equivalence: eco2-layout
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(EQ_REF_CMD)
	$(EQ_NETLIST_CMD)
	@$(EQ_JOB_CMD)
	@$(EQ_CMD)

# Hand-off views of the 1.2 block with the spare list, read back and proved as for 1.0, with a manifest naming
# the commit
eco2-views: eco2-finish
	@rm -rf $(ECO2_VIEWS) && mkdir -p $(ECO2_VIEWS)
	cp $(addprefix $(ECO2_FLOW)/final/,$(VIEWS_FILES)) $(ECO2_VIEWS)/
	$(call ECO2_VIEW_SDC_CMD,func,$(ECO2_VIEWS)/inanga_hdn_func.sdc)
	$(call ECO2_VIEW_SDC_CMD,shift,$(ECO2_VIEWS)/inanga_hdn_shift.sdc)
	tclsh flow/views_chains.tcl $(ECO2_FLOW)/final/scan_chains.tsv $(ECO2_FLOW)/final/scan_chains.txt \
		$(ECO2_VIEWS)/inanga_hdn_scan_chains.tsv
	@$(MAKE) --no-print-directory -o eco2-finish check-spares
	cp $(ECO2_FLOW)/final/inanga_hdn_spares.tsv $(ECO2_VIEWS)/
	@$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO2_VIEWS) VIEWS_CHECK_DIR=$(ECO2_VIEWS_CHECK)
	cp $(ECO2_CHECKS)/spares.log $(ECO2_VIEWS_CHECK)/
	@$(MAKE) --no-print-directory -o eco2-layout eco2-equivalence
	tclsh flow/views_manifest.tcl $(ECO2_VIEWS) $(ECO2_VIEWS_CHECK) \
		"$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs')" || echo -dirty)" \
		$(ASAP7_PLATFORM)/rcx_patterns.rules eco2-views eco2-equivalence "the patched RTL"

# Whole sign-off of the ECO 2 configuration, into its own folder
ECO2_SIGNOFF_OUT := build/signoff_eco2
eco2-signoff: eco2-finish
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_eco2.toml --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(ECO2_FLOW)/signoff.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(ECO2_FLOW)/signoff.log; exit $$status

# The flow check takes only the spares' tied clock pins out of its unclocked list: on the 1.2 database with
# constraints that create no clock, it must still fail and list the other registers
test-eco2-check-flow:
	sed '/^create_clock/d' $(SDC) > $(ECO2_DIR)/checks/no_clock.sdc
	@if CHECK_SDC=$(ECO2_DIR)/checks/no_clock.sdc CHECK_DB=$(ECO2_FLOW)/9_final.odb $(FLOW_CHECK) \
		> $(ECO2_DIR)/checks/no_clock.log 2>&1; then \
		echo "the flow check passed constraints without a clock"; exit 1; \
	elif grep -q '^ *u_[^ ]*/CLK$$' $(ECO2_DIR)/checks/no_clock.log; then \
		grep -h -m 3 '^FAIL sdc/check_setup\|unclocked\|^ *u_[^ ]*/CLK$$' $(ECO2_DIR)/checks/no_clock.log; \
		echo "the flow check failed the registers without a clock, as it must"; \
	else \
		tail -5 $(ECO2_DIR)/checks/no_clock.log; echo "the flow check failed for another reason"; exit 1; \
	fi

# The floorplan check and the netlist view check must each fail on a 1.2 copy with a spare flop spliced into
# chain 0 in front of its second flop
SPLICED := $(ECO2_DIR)/checks/spliced
SPLICE_AT := u_config.g_frame[1].table_q[212]$$_SDFF_PP0_
test-spare-scan-checks:
	@mkdir -p $(SPLICED)
	python3 scripts/spoil_spares.py splice $(ECO2_FLOW)/final/inanga_hdn.def $(SPLICED)/spliced.def \
		spare_band_west_flop_0 '$(SPLICE_AT)'
	python3 scripts/spoil_spares.py splice $(ECO2_FLOW)/final/inanga_hdn.v $(SPLICED)/spliced.v \
		spare_band_west_flop_0 '$(SPLICE_AT)'
	@status=0; \
	$(call FLOORPLAN_CHECK_CMD,$(SPLICED)/spliced.def) > $(SPLICED)/floorplan.log 2>&1 && status=1; \
	python3 scripts/check_views_netlist.py --netlist $(SPLICED)/spliced.v --chains $(ECO2_VIEWS)/inanga_hdn_scan_chains.tsv \
		--physical TAPCELL --physical FILLER --physical DECAP > $(SPLICED)/netlist.log 2>&1 && status=1; \
	for case in floorplan:'^FAIL scan/spares: spare flops on the chains: spare_band_west_flop_0' \
		netlist:'^FAIL chain/0: holds the spare flop spare_band_west_flop_0'; do \
		name=$${case%%:*}; \
		if grep -q "$${case#*:}" $(SPLICED)/$$name.log; then \
			grep -h "$${case#*:}" $(SPLICED)/$$name.log; \
		else \
			echo "the $$name check did not fail on the spliced spare"; tail -3 $(SPLICED)/$$name.log; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "both checks failed on the spliced spare, as they must"; fi; \
	exit $$status
