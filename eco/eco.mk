# ECO 1, the minimum peak height, made on the routed 1.0 database. The 1.0 sources, constraints and stage
# scripts are used as they stand; the patched RTL and bench are a copy under build/eco1/src.

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_TREE := $(ECO_DIR)/tree
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEWS_CHECK := $(ECO_DIR)/views_check
$(shell mkdir -p $(ECO_FLOW)/synth)
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
include tools/eco.mk

ECO_START := $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final/inanga_hdn.spef $(FLOW_DIR)/final/inanga_hdn.def

.PHONY: eco eco-src eco-synth eco-patch eco-layout eco-tree eco-finish eco-checks eco-views eco-signoff

# Patched copy of the RTL and bench
# The copy is made in a folder of its own and replaces the old one only if it differs, since sign-off runs of
# the later levels read it while other targets are made.
eco-src:
	@mkdir -p $(ECO_DIR) && fresh=$$(mktemp -d $(ECO_DIR)/src.XXXXXX) && cp -r rtl tb $$fresh/ \
		&& patch -p1 -s -d $$fresh < eco/rtl.patch \
		&& if [ -s eco/bench.patch ]; then patch -p1 -s -d $$fresh < eco/bench.patch; fi \
		&& if diff -r -q $$fresh $(ECO_SRC) > /dev/null 2>&1; then rm -rf $$fresh; \
		else rm -rf $(ECO_SRC) && mv $$fresh $(ECO_SRC); fi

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

# Equivalence of the ECO's final routed netlist with the patched RTL, as for 1.0's final netlist
.PHONY: eco-equivalence
eco-equivalence: private FLOW_DIR = $(ECO_FLOW)
eco-equivalence: private EQ_NETLIST = $(ECO_FLOW)/final/inanga_hdn.v
eco-equivalence: eco-layout
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(EQ_REF_CMD)
	$(EQ_NETLIST_CMD)
	@$(EQ_JOB_CMD)
	@$(EQ_CMD)

# The 1.0 stage scripts find their build folder beside their own folder. A copy of them, with constraints and
# tools linked and build/flow pointing at the ECO's folder, runs them on the ECO's database as they stand.
eco-tree:
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/build && cp -r flow $(ECO_TREE)/
	@ln -s $(abspath constraints) $(ECO_TREE)/constraints && ln -s $(abspath tools) $(ECO_TREE)/tools
	@ln -s $(abspath $(ECO_FLOW)) $(ECO_TREE)/build/flow

# Timing views at each corner, each in a session of its own, the GDS and a picture, as the 1.0 finish stage
eco-finish: private FLOW_DIR = $(ECO_FLOW)
eco-finish: eco-layout eco-tree
	$(call stage,9_view_slow,$(ECO_FLOW)/9_final.odb $(ECO_FLOW)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call ECO_VIEW_CMD,slow))
	$(call stage,9_view_fast,$(ECO_FLOW)/9_final.odb $(ECO_FLOW)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call ECO_VIEW_CMD,fast))
	$(call stage,9_gds,$(ECO_FLOW)/final/inanga_hdn.def flow/gds.py,$(GDS_CMD))
	$(call stage,9_picture,$(ECO_FLOW)/final/inanga_hdn.def flow/picture.tcl,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(ECO_TREE)/flow/picture.tcl > $(ECO_FLOW)/picture.log 2>&1)
	$(call stage,eco1_picture,build/flow/final/inanga_hdn.def $(ECO_FLOW)/final/inanga_hdn.def eco/picture.py,python3 eco/picture.py build/flow/final/inanga_hdn.def $(ECO_FLOW)/final/inanga_hdn.def $(ECO_FLOW)/excerpts/eco1_cells.png 2)

eco: eco-finish

# The project's own checks on the ECO'd block: constraints, macros and supplies, the floorplan on the routed DEF,
# the clock, the scan shift through every chain and the targets that sign-off does not measure. All run; the target fails if any failed.
eco-checks: eco-finish
	@status=0; \
	CHECK_DB=$(ECO_FLOW)/9_final.odb $(FLOW_CHECK) > $(ECO_FLOW)/check_flow.log 2>&1 || status=1; \
	grep -h '^FAIL' $(ECO_FLOW)/check_flow.log | cut -c1-160; tail -1 $(ECO_FLOW)/check_flow.log; \
	$(call FLOORPLAN_CHECK_CMD,$(ECO_FLOW)/final/inanga_hdn.def) > $(ECO_FLOW)/check_floorplan.log 2>&1 || status=1; \
	grep -h '^FAIL\|^pass\|^check_floorplan' $(ECO_FLOW)/check_floorplan.log | cut -c1-160; \
	$(call CLOCK_CHECK_CMD,$(ECO_FLOW)/9_final.odb,$(ECO_FLOW)/final/inanga_hdn.spef) > $(ECO_FLOW)/check_clock.log 2>&1 || status=1; \
	grep -h '^parasitics\|^registers\|^pass\|^FAIL\|^check_clock' $(ECO_FLOW)/check_clock.log; \
	$(MAKE) --no-print-directory scan-shift FINAL_DIR=$(ECO_FLOW)/final CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-targets FINAL_DIR=$(ECO_FLOW)/final CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	exit $$status

# Hand-off views of the ECO'd block, read back and proved as for 1.0, with a manifest naming the commit
eco-views: eco-finish
	@rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	cp $(addprefix $(ECO_FLOW)/final/,$(VIEWS_FILES)) $(ECO_VIEWS)/
	$(call ECO_VIEW_SDC_CMD,func,$(ECO_VIEWS)/inanga_hdn_func.sdc)
	$(call ECO_VIEW_SDC_CMD,shift,$(ECO_VIEWS)/inanga_hdn_shift.sdc)
	tclsh flow/views_chains.tcl $(ECO_FLOW)/final/scan_chains.tsv $(ECO_FLOW)/final/scan_chains.txt \
		$(ECO_VIEWS)/inanga_hdn_scan_chains.tsv
	@$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_VIEWS) VIEWS_CHECK_DIR=$(ECO_VIEWS_CHECK)
	@$(MAKE) --no-print-directory eco-equivalence
	tclsh flow/views_manifest.tcl $(ECO_VIEWS) $(ECO_VIEWS_CHECK) \
		"$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs')" || echo -dirty)" \
		$(ASAP7_PLATFORM)/rcx_patterns.rules eco-views eco-equivalence "the patched RTL"

# Whole sign-off of the ECO configuration, into its own folder
ECO_SIGNOFF_OUT := build/signoff_eco1
eco-signoff: eco-finish
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_eco1.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(ECO_FLOW)/signoff.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(ECO_FLOW)/signoff.log; exit $$status

# The sign-off draw's one survivor on the patched RTL (mutant 102, last_delay_q without its reset), proved as
# for 1.0 on the whole block; and the same proof must find the difference of a mutant that changes the output
.PHONY: eco-mutant-proof eco-test-mutant-proof
ECO_MUTANT_DIR := $(ECO_DIR)/mutant_proof_flat
eco-mutant-proof: private SOURCES = $(ECO_SOURCES)
eco-mutant-proof: eco-src
	@mkdir -p $(ECO_MUTANT_DIR)
	@export SOURCE_ROOT=$(ECO_SRC); \
		$(call MUTANT_FLAT_CMD,$(MUTANT_FLAT_PATCH),$(ECO_MUTANT_DIR)/$(basename $(notdir $(MUTANT_FLAT_PATCH)))); \
		exit $$status

eco-test-mutant-proof: private SOURCES = $(ECO_SOURCES)
eco-test-mutant-proof: eco-src
	@mkdir -p $(ECO_MUTANT_DIR)
	@export SOURCE_ROOT=$(ECO_SRC); \
		$(call MUTANT_FLAT_CMD,$(MUTANT_FLAT_BAD_PATCH),$(ECO_MUTANT_DIR)/bad); \
		if [ $$status -eq 1 ] && grep -q 'on the whole block: exit 1' $(ECO_MUTANT_DIR)/bad.log; then \
			echo "the flat mutant proof failed the mutant that changes the output, as it must"; \
		else \
			echo "the flat mutant proof did not fail the mutant that changes the output (exit $$status)"; \
			tail -5 $(ECO_MUTANT_DIR)/bad.log; exit 1; \
		fi
