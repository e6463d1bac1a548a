# ECO 3, the missing second peak sent as bin 127, made in metal only with the spare cells of release 1.2 on
# its routed database. The 1.0, ECO 1 and ECO 2 sources, patches and scripts are used as they stand; the
# patched RTL and bench are a copy of ECO 1's patched copy with this ECO's patches on top.

ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_TREE := $(ECO3_DIR)/tree
ECO3_VIEWS := $(ECO3_DIR)/views
ECO3_VIEWS_CHECK := $(ECO3_DIR)/views_check
$(shell mkdir -p $(ECO3_FLOW)/synth)
ECO3_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco3/design.json"))["files"]))')

.PHONY: eco3-src eco3-synth

# Patched copy of ECO 1's patched RTL and bench. As for ECO 1, the copy is made in a folder of its own and
# replaces the old one only if it differs, since other sign-off runs may read it meanwhile.
eco3-src: eco-src
	@mkdir -p $(ECO3_DIR) && fresh=$$(mktemp -d $(ECO3_DIR)/src.XXXXXX) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$fresh/ \
		&& patch -p1 -s -d $$fresh < eco3/rtl.patch \
		&& if [ -s eco3/bench.patch ]; then patch -p1 -s -d $$fresh < eco3/bench.patch; fi \
		&& if diff -r -q $$fresh $(ECO3_SRC) > /dev/null 2>&1; then rm -rf $$fresh; \
		else rm -rf $(ECO3_SRC) && mv $$fresh $(ECO3_SRC); fi

# Synthesis of the patched RTL with the 1.0 script and constraints: the reference netlist of the ECO's
# equivalence and sign-off. No cell of it goes into the layout.
eco3-synth: private FLOW_DIR = $(ECO3_FLOW)
eco3-synth: eco3-src
	@mkdir -p $(ECO3_FLOW)/synth
	@printf '%s\n' $(abspath $(ECO3_SOURCES)) > $(ECO3_FLOW)/sources.f
	$(call stage,1_synth,$(ECO3_SOURCES) $(ECO3_FLOW)/sources.f tools/synth.tcl $(SDC),$(SYNTH_CMD))

include tools/eco3.mk
include eco3/checks.mk
ECO3_START := $(ECO2_FLOW)/9_final.odb $(ECO2_FLOW)/final/inanga_hdn.spef $(ECO2_FLOW)/final/inanga_hdn.def

.PHONY: eco3-layout

# Spares rewired and the changed nets routed on the 1.2 database, to the final netlist, DEF, SPEF and abstract
eco3-layout: private FLOW_DIR = $(ECO3_FLOW)
eco3-layout: eco2-layout
	$(call stage,eco3_layout,$(ECO3_START) eco3/layout.tcl eco3/spare_map.tsv flow/scan_trace.tcl flow/figures.tcl \
		$(SETUP) $(SDC),$(ECO3_LAYOUT_CMD))
	@grep -h '^FIGURE' $(ECO3_FLOW)/layout.log

.PHONY: eco3 eco3-map eco3-tree eco3-finish eco3-checks eco3-equivalence eco3-views eco3-signoff

# The committed spare map must be what its generator gives from the cone and the 1.2 DEF
eco3-map: eco2-layout
	@mkdir -p $(ECO3_DIR)/checks
	python3 eco3/choose_spares.py --cone eco3/cone.tsv --plan $(SPARES_PLAN) --def $(ECO2_FLOW)/final/inanga_hdn.def \
		$(foreach lef,$(SPARES_LEFS),--lef $(lef)) --out $(ECO3_DIR)/checks/spare_map.tsv
	@if cmp -s $(ECO3_DIR)/checks/spare_map.tsv eco3/spare_map.tsv; then echo "the spare map is its generator's output"; \
	else diff eco3/spare_map.tsv $(ECO3_DIR)/checks/spare_map.tsv | head; echo "the spare map differs from its generator's output"; exit 1; fi

# The 1.0 stage scripts, run from a copy whose build/flow is the ECO 3 folder
eco3-tree:
	@rm -rf $(ECO3_TREE) && mkdir -p $(ECO3_TREE)/build && cp -r flow $(ECO3_TREE)/
	@ln -s $(abspath constraints) $(ECO3_TREE)/constraints && ln -s $(abspath tools) $(ECO3_TREE)/tools
	@ln -s $(abspath $(ECO3_FLOW)) $(ECO3_TREE)/build/flow

# Timing views at each corner, each in a session of its own, the GDS and pictures: the whole block, and the
# east edge with the used spares and the wires routed again over the 1.2 layout
eco3-finish: private FLOW_DIR = $(ECO3_FLOW)
eco3-finish: eco3-layout eco3-tree
	$(call stage,9_view_slow,$(ECO3_FLOW)/9_final.odb $(ECO3_FLOW)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call ECO3_VIEW_CMD,slow))
	$(call stage,9_view_fast,$(ECO3_FLOW)/9_final.odb $(ECO3_FLOW)/final/inanga_hdn.spef flow/views.tcl $(SETUP) $(SDC),$(call ECO3_VIEW_CMD,fast))
	$(call stage,9_gds,$(ECO3_FLOW)/final/inanga_hdn.def flow/gds.py,$(GDS_CMD))
	$(call stage,9_picture,$(ECO3_FLOW)/final/inanga_hdn.def flow/picture.tcl,$(ECO3_PICTURE_CMD))
	$(call stage,eco3_picture,$(ECO2_FLOW)/final/inanga_hdn.def $(ECO3_FLOW)/final/inanga_hdn.def eco3/spare_map.tsv eco3/picture.py,\
		python3 eco3/picture.py $(ECO2_FLOW)/final/inanga_hdn.def $(ECO3_FLOW)/final/inanga_hdn.def eco3/spare_map.tsv \
		$(ECO3_FLOW)/excerpts/eco3_wires.png 8 296 0 343.44 70)

eco3: eco3-finish

# The project's own checks on the 1.3 block: constraints, macros and supplies, the floorplan on the routed DEF,
# the clock, the scan shift through every chain, the targets that sign-off does not measure, the spare map and
# the spares. All run; the target fails if any failed.
eco3-checks: eco3-finish
	@status=0; \
	CHECK_DB=$(ECO3_FLOW)/9_final.odb $(FLOW_CHECK) > $(ECO3_FLOW)/check_flow.log 2>&1 || status=1; \
	grep -h '^FAIL' $(ECO3_FLOW)/check_flow.log | cut -c1-160; tail -1 $(ECO3_FLOW)/check_flow.log; \
	$(call FLOORPLAN_CHECK_CMD,$(ECO3_FLOW)/final/inanga_hdn.def) > $(ECO3_FLOW)/check_floorplan.log 2>&1 || status=1; \
	grep -h '^FAIL\|^pass\|^check_floorplan' $(ECO3_FLOW)/check_floorplan.log | cut -c1-160; \
	$(call CLOCK_CHECK_CMD,$(ECO3_FLOW)/9_final.odb,$(ECO3_FLOW)/final/inanga_hdn.spef) > $(ECO3_FLOW)/check_clock.log 2>&1 || status=1; \
	grep -h '^parasitics\|^registers\|^pass\|^FAIL\|^check_clock' $(ECO3_FLOW)/check_clock.log; \
	$(MAKE) --no-print-directory scan-shift FINAL_DIR=$(ECO3_FLOW)/final CHECKS_DIR=$(ECO3_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-targets FINAL_DIR=$(ECO3_FLOW)/final CHECKS_DIR=$(ECO3_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory -o eco2-layout eco3-map || status=1; \
	$(MAKE) --no-print-directory -o eco3-finish check-spares-eco3 || status=1; \
	exit $$status

# Equivalence of the 1.3 routed netlist with the ECO 3 patched RTL, as for 1.1 and 1.2
eco3-equivalence: private FLOW_DIR = $(ECO3_FLOW)
eco3-equivalence: private EQ_DIR = $(ECO3_EQ_DIR)
eco3-equivalence: private EQ_NETLIST = $(ECO3_FLOW)/final/inanga_hdn.v
eco3-equivalence: eco3-layout eco3-synth
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(EQ_REF_CMD)
	$(EQ_NETLIST_CMD)
	@$(EQ_JOB_CMD)
	@$(EQ_CMD)

# Hand-off views of the 1.3 block with the list of spares left, read back and proved as for 1.0, with a
# manifest naming the commit
eco3-views: eco3-finish
	@rm -rf $(ECO3_VIEWS) && mkdir -p $(ECO3_VIEWS)
	cp $(addprefix $(ECO3_FLOW)/final/,$(VIEWS_FILES)) $(ECO3_VIEWS)/
	$(call ECO3_VIEW_SDC_CMD,func,$(ECO3_VIEWS)/inanga_hdn_func.sdc)
	$(call ECO3_VIEW_SDC_CMD,shift,$(ECO3_VIEWS)/inanga_hdn_shift.sdc)
	tclsh flow/views_chains.tcl $(ECO3_FLOW)/final/scan_chains.tsv $(ECO3_FLOW)/final/scan_chains.txt \
		$(ECO3_VIEWS)/inanga_hdn_scan_chains.tsv
	@$(MAKE) --no-print-directory -o eco3-finish check-spares-eco3
	cp $(ECO3_FLOW)/final/inanga_hdn_spares.tsv $(ECO3_VIEWS)/
	@$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO3_VIEWS) VIEWS_CHECK_DIR=$(ECO3_VIEWS_CHECK)
	cp $(ECO3_DIR)/checks/spares.log $(ECO3_VIEWS_CHECK)/
	@$(MAKE) --no-print-directory -o eco3-layout eco3-equivalence
	tclsh flow/views_manifest.tcl $(ECO3_VIEWS) $(ECO3_VIEWS_CHECK) \
		"$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs')" || echo -dirty)" \
		$(ASAP7_PLATFORM)/rcx_patterns.rules eco3-views eco3-equivalence "the ECO 3 patched RTL" check-spares-eco3

# Whole sign-off of the ECO 3 configuration, into its own folder
ECO3_SIGNOFF_OUT := build/signoff_eco3
eco3-signoff: eco3-finish eco3-synth
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_eco3.toml --out $(ECO3_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(ECO3_FLOW)/signoff.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(ECO3_FLOW)/signoff.log; exit $$status

# Four-state run of the ECO 3 patched RTL
.PHONY: eco3-fourstate
eco3-fourstate: private SOURCES = $(ECO3_SOURCES)
eco3-fourstate: eco3-src
	$(FOURSTATE_CMD)

# The sign-off draw's one survivor on the ECO 3 patched RTL (mutant 102, last_delay_q without its reset), proved
# as for 1.1 on the whole block; and the same proof must find the difference of a mutant that changes the output
.PHONY: eco3-mutant-proof eco3-test-mutant-proof
ECO3_MUTANT_DIR := $(ECO3_DIR)/mutant_proof_flat
eco3-mutant-proof: private SOURCES = $(ECO3_SOURCES)
eco3-mutant-proof: eco3-src
	@mkdir -p $(ECO3_MUTANT_DIR)
	@export SOURCE_ROOT=$(ECO3_SRC); \
		$(call MUTANT_FLAT_CMD,$(MUTANT_FLAT_PATCH),$(ECO3_MUTANT_DIR)/$(basename $(notdir $(MUTANT_FLAT_PATCH)))); \
		exit $$status

eco3-test-mutant-proof: private SOURCES = $(ECO3_SOURCES)
eco3-test-mutant-proof: eco3-src
	@mkdir -p $(ECO3_MUTANT_DIR)
	@export SOURCE_ROOT=$(ECO3_SRC); \
		$(call MUTANT_FLAT_CMD,$(MUTANT_FLAT_BAD_PATCH),$(ECO3_MUTANT_DIR)/bad); \
		if [ $$status -eq 1 ] && grep -q 'on the whole block: exit 1' $(ECO3_MUTANT_DIR)/bad.log; then \
			echo "the flat mutant proof failed the mutant that changes the output, as it must"; \
		else \
			echo "the flat mutant proof did not fail the mutant that changes the output (exit $$status)"; \
			tail -5 $(ECO3_MUTANT_DIR)/bad.log; exit 1; \
		fi
