# The compact derivative: release 1.3's function at 1.0625 GHz in an outline of 304.56 x 203.04 um, on base
# layers of its own. Its RTL is the ECO 3 patched copy with compact/rtl.patch on top. Its stage scripts are the
# 1.0 scripts with compact/flow.patch on top, run by the 1.0 make rules from a tree whose constraints, RTL and
# build/flow are the derivative's own. The base measurement runs the same way with compact/base.patch, which
# only fits the 1.0 floorplan into the outline, in a folder of its own.

COMPACT_DIR := build/compact
COMPACT_FLOW_PATCH := compact/flow.patch
COMPACT_SRC := build/compact/src
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_TREE := $(COMPACT_DIR)/tree
COMPACT_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("compact/design.json"))["files"]))')
COMPACT_LINKS := Makefile ci.mk checks.mk views.mk tools tests signoff eco eco2 eco3 1g25 compact lp wide design.json doc

.PHONY: compact-src compact-tree compact-synth compact-place compact-global-route compact-route compact-finish

# Patched copy of the 1.3 RTL and bench, replaced only if it differs
compact-src: eco3-src
	@mkdir -p $(COMPACT_SRC) && fresh=$$(mktemp -d build/compact/src.XXXXXX) && cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $$fresh/ \
		&& if [ -s compact/rtl.patch ]; then patch -p1 -s -d $$fresh < compact/rtl.patch; fi \
		&& if diff -r -q $$fresh $(COMPACT_SRC) > /dev/null 2>&1; then rm -rf $$fresh; \
		else rm -rf $(COMPACT_SRC) && mv $$fresh $(COMPACT_SRC); fi

# Stage scripts with the derivative's patch, and links to the rest; build/flow is the derivative's flow folder.
# The check scripts are copied, not linked, because they find the settings beside themselves.
compact-tree:
	@mkdir -p $(COMPACT_FLOW) && fresh=$$(mktemp -d $(COMPACT_DIR)/flow_scripts.XXXXXX) && cp -r flow/. $$fresh/ \
		&& if [ -s $(COMPACT_FLOW_PATCH) ]; then patch -p2 -s -d $$fresh < $(COMPACT_FLOW_PATCH); fi \
		&& mkdir -p $(COMPACT_TREE)/build && rm -rf $(COMPACT_TREE)/flow && mv $$fresh $(COMPACT_TREE)/flow
	@for entry in $(COMPACT_LINKS); do ln -sfn $(abspath $$entry) $(COMPACT_TREE)/$$entry; done
	@rm -rf $(COMPACT_TREE)/scripts && cp -r scripts $(COMPACT_TREE)/scripts
	@ln -sfn $(abspath compact/constraints) $(COMPACT_TREE)/constraints
	@ln -sfn $(abspath $(COMPACT_SRC)/rtl) $(COMPACT_TREE)/rtl && ln -sfn $(abspath $(COMPACT_SRC)/tb) $(COMPACT_TREE)/tb
	@ln -sfn $(abspath $(COMPACT_FLOW)) $(COMPACT_TREE)/build/flow

# A 1.0 make target, run in the derivative's tree on its sources. The spare stage, its plan and the pin table
# join the inputs that every stage hashes.
COMPACT_SETUP_EXTRA := flow/spares.tcl compact/spares.tsv compact/pins.tsv
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_TREE) THREADS=$(THREADS) SOURCES='$(abspath $(COMPACT_SOURCES))' \
	SETUP='flow/settings.tcl flow/setup.tcl tools/hooks/layout_options.tcl $(COMPACT_SETUP_EXTRA)'

compact-synth: compact-src compact-tree
	$(COMPACT_MAKE) synth

compact-place: compact-src compact-tree
	$(COMPACT_MAKE) place

compact-global-route: compact-src compact-tree
	$(COMPACT_MAKE) global_route

compact-route: compact-src compact-tree
	$(COMPACT_MAKE) route

compact-finish: compact-src compact-tree
	$(COMPACT_MAKE) finish

# Worst path of each class at the end of global routing, on routes made again, the congestion map of the tree
# stage's DEF and the density map of the placement, for the run records
.PHONY: compact-measure
compact-measure: compact-global-route
	@mkdir -p $(COMPACT_CHECKS)
	cd $(COMPACT_TREE) && CLASS_DB=build/flow/7_global_route.odb CLASS_TREE_BUILT=1 CLASS_GLOBAL_ROUTE=1 \
		CLASS_OUT=$(abspath $(COMPACT_CHECKS))/path_classes_grt.tsv $(PNR_CMD) $(abspath 1g25/path_classes.tcl) \
		> $(abspath $(COMPACT_CHECKS))/path_classes_grt.log 2>&1 || { tail -5 $(abspath $(COMPACT_CHECKS))/path_classes_grt.log; exit 1; }
	cd $(COMPACT_TREE) && PICTURE_DEF=build/flow/6_cts.def PICTURE_PNG=$(abspath $(COMPACT_CHECKS))/congestion.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(abspath 1g25/congestion.tcl) \
		> $(abspath $(COMPACT_CHECKS))/congestion.log 2>&1 || { tail -5 $(abspath $(COMPACT_CHECKS))/congestion.log; exit 1; }
	cd $(COMPACT_TREE) && PICTURE_DEF=build/flow/5_place.def PICTURE_PNG=$(abspath $(COMPACT_CHECKS))/placed.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
		> $(abspath $(COMPACT_CHECKS))/placed.log 2>&1 || { tail -5 $(abspath $(COMPACT_CHECKS))/placed.log; exit 1; }
	@grep -h '^FIGURE' $(COMPACT_FLOW)/global_route.log
	@column -t -s '	' $(COMPACT_CHECKS)/path_classes_grt.tsv | cut -c1-110

# Base measurement: the 1.3 RTL through the 1.0 flow, with the 1.0 floorplan fitted into the outline
COMPACT_BASE = COMPACT_DIR=build/compact_base COMPACT_FLOW_PATCH=compact/base.patch COMPACT_SETUP_EXTRA=
.PHONY: compact-base
compact-base:
	$(MAKE) --no-print-directory $(COMPACT_BASE) compact-measure

# Four-state run of the derivative's RTL
.PHONY: compact-fourstate
compact-fourstate: private SOURCES = $(COMPACT_SOURCES)
compact-fourstate: compact-src
	$(FOURSTATE_CMD)

COMPACT_FINAL := $(COMPACT_FLOW)/final
COMPACT_CHECKS := $(COMPACT_DIR)/checks
COMPACT_VIEWS := $(COMPACT_DIR)/views
COMPACT_VIEWS_CHECK := $(COMPACT_DIR)/views_check

.PHONY: compact-classes compact-check-spares compact-checks compact-equivalence compact-views compact-signoff compact-pins compact-rtl

# While compact/rtl.patch is empty, every unit of the derivative must be its 1.3 form byte for byte, so the
# proofs and the mutant proof of 1.3 hold for it unchanged. Against ECO 1's copy
# (COMPACT_RTL_REFERENCE=build/eco1/src/rtl) it must fail.
COMPACT_RTL_REFERENCE = $(ECO3_SRC)/rtl
compact-rtl: compact-src
	@if [ -s compact/rtl.patch ]; then echo "compact/rtl.patch changes the RTL: each changed unit needs its own proof"; exit 1; fi
	@diff -r $(COMPACT_RTL_REFERENCE) $(COMPACT_SRC)/rtl > $(COMPACT_DIR)/rtl.diff \
		&& echo "the derivative's RTL is the 1.3 RTL, file for file" \
		|| { head -5 $(COMPACT_DIR)/rtl.diff; echo "the derivative's RTL differs from $(COMPACT_RTL_REFERENCE)"; exit 1; }

# The committed pin table must be what its generator gives from the 1.3 final DEF
COMPACT_PINS_DEF = $(ECO3_FLOW)/final/inanga_hdn.def
compact-pins: eco3-layout
	@mkdir -p $(COMPACT_CHECKS)
	python3 compact/pins.py $(COMPACT_PINS_DEF) $(COMPACT_CHECKS)/pins.tsv
	@if cmp -s $(COMPACT_CHECKS)/pins.tsv compact/pins.tsv; then echo "the pin table is its generator's output"; \
	else diff compact/pins.tsv $(COMPACT_CHECKS)/pins.tsv | head; echo "the pin table differs from its generator's output"; exit 1; fi

# The pin check must fail on a copy of the 1.3 DEF with one filtered-stream pin moved to the west edge
.PHONY: test-compact-pins
test-compact-pins: eco3-layout
	@mkdir -p $(COMPACT_CHECKS)
	python3 scripts/move_pin.py $(ECO3_FLOW)/final/inanga_hdn.def 'filt_tdata[0]' west > $(COMPACT_CHECKS)/moved_pin.def
	@if $(MAKE) --no-print-directory -o eco3-layout compact-pins COMPACT_PINS_DEF=$(COMPACT_CHECKS)/moved_pin.def \
		> $(COMPACT_CHECKS)/bad_pins.log 2>&1; then \
		echo "the pin check passed a DEF with a moved pin"; exit 1; \
	else \
		grep -h 'filt_tdata\[0\]\|differs' $(COMPACT_CHECKS)/bad_pins.log; echo "the pin check failed the moved pin, as it must"; \
	fi

# Worst path of each class on the routed block, extracted, with the figures of the run records
compact-classes: compact-finish
	@mkdir -p $(COMPACT_CHECKS)
	cd $(COMPACT_TREE) && CLASS_DB=build/flow/9_final.odb CLASS_TREE_BUILT=1 CLASS_SPEF=build/flow/final/inanga_hdn.spef \
		CLASS_OUT=$(abspath $(COMPACT_CHECKS))/path_classes.tsv $(PNR_CMD) $(abspath 1g25/path_classes.tcl) \
		> $(abspath $(COMPACT_CHECKS))/path_classes.log 2>&1 || { tail -5 $(abspath $(COMPACT_CHECKS))/path_classes.log; exit 1; }
	@column -t -s '	' $(COMPACT_CHECKS)/path_classes.tsv | cut -c1-110

# Spares of the plan on the derivative's routed block. There is no earlier layout of the derivative to compare
# with.
compact-check-spares:
	@mkdir -p $(COMPACT_CHECKS)
	@python3 scripts/check_spares.py --plan compact/spares.tsv --def $(COMPACT_FINAL)/inanga_hdn.def \
		--netlist $(COMPACT_FINAL)/inanga_hdn.v --chains $(COMPACT_FINAL)/scan_chains.tsv \
		$(foreach lef,$(SPARES_LEFS),--lef $(lef)) --list $(COMPACT_FINAL)/inanga_hdn_spares.tsv \
		> $(COMPACT_CHECKS)/spares.log 2>&1; status=$$?; \
		cat $(COMPACT_CHECKS)/spares.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECK SPARES PASS' $(COMPACT_CHECKS)/spares.log; then exit 1; fi

# The project's own checks on the derivative, as for 1.0: the flow checks on the global placement, the floorplan
# on the placed and routed DEFs, the clock, the scan shift through every chain, the targets that sign-off does not
# measure, the four-state run, the spares and the path classes. All run; the target fails if any failed.
compact-checks: compact-finish
	@status=0; \
	for check in ci-flow check-floorplan check-floorplan-final check-clock scan-shift check-targets fourstate; do \
		$(COMPACT_MAKE) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory compact-check-spares || status=1; \
	$(MAKE) --no-print-directory compact-pins || status=1; \
	$(MAKE) --no-print-directory compact-rtl || status=1; \
	$(MAKE) --no-print-directory -o compact-finish compact-channels || status=1; \
	$(MAKE) --no-print-directory -o compact-finish compact-spare-reach || status=1; \
	$(MAKE) --no-print-directory -o compact-finish compact-room || status=1; \
	$(MAKE) --no-print-directory -o compact-finish compact-classes || status=1; \
	exit $$status

# Equivalence of the derivative's final routed netlist with the derivative's RTL
compact-equivalence: compact-finish
	$(COMPACT_MAKE) equivalence-final

# Hand-off views of the derivative with its list of spares, read back and proved as for 1.0, with a manifest
# naming the commit
compact-views: compact-finish
	@rm -rf $(COMPACT_VIEWS) && mkdir -p $(COMPACT_VIEWS)
	cp $(addprefix $(COMPACT_FINAL)/,$(VIEWS_FILES)) $(COMPACT_VIEWS)/
	cd $(COMPACT_TREE) && $(call VIEW_SDC_CMD,func,$(abspath $(COMPACT_VIEWS))/inanga_hdn_func.sdc)
	cd $(COMPACT_TREE) && $(call VIEW_SDC_CMD,shift,$(abspath $(COMPACT_VIEWS))/inanga_hdn_shift.sdc)
	tclsh flow/views_chains.tcl $(COMPACT_FINAL)/scan_chains.tsv $(COMPACT_FINAL)/scan_chains.txt \
		$(COMPACT_VIEWS)/inanga_hdn_scan_chains.tsv
	@$(MAKE) --no-print-directory -o compact-finish compact-check-spares
	cp $(COMPACT_FINAL)/inanga_hdn_spares.tsv $(COMPACT_VIEWS)/
	@$(MAKE) --no-print-directory check-views VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_CHECK_DIR=$(COMPACT_VIEWS_CHECK)
	cp $(COMPACT_CHECKS)/spares.log $(COMPACT_VIEWS_CHECK)/
	@$(MAKE) --no-print-directory -o compact-finish compact-equivalence
	tclsh flow/views_manifest.tcl $(COMPACT_VIEWS) $(COMPACT_VIEWS_CHECK) \
		"$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs')" || echo -dirty)" \
		$(ASAP7_PLATFORM)/rcx_patterns.rules compact-views compact-equivalence "the derivative's RTL" compact-check-spares

# Whole sign-off of the derivative, into its own folder
COMPACT_SIGNOFF_OUT := build/signoff_compact
compact-signoff: compact-finish
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_compact.toml --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(COMPACT_FLOW)/signoff.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(COMPACT_FLOW)/signoff.log; exit $$status

# Every row between facing SRAMs within 5 um of a via stack of each net, on the grid stage's DEF and on the
# routed block
COMPACT_LEFS = $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/fakeram7_2048x39.lef
COMPACT_CHANNEL_CHECK = cd $(COMPACT_TREE) && CHECK_DEF=$(abspath $(1)) $(OPENROAD) -no_splash -exit $(abspath compact/check_channels.tcl)
.PHONY: compact-channels test-compact-channels
compact-channels:
	@mkdir -p $(COMPACT_CHECKS)
	$(call COMPACT_CHANNEL_CHECK,$(COMPACT_FLOW)/3_pdn.def) > $(abspath $(COMPACT_CHECKS))/channels.log 2>&1 \
		|| { grep -h 'channel\|Error' $(abspath $(COMPACT_CHECKS))/channels.log; exit 1; }
	$(call COMPACT_CHANNEL_CHECK,$(COMPACT_FINAL)/inanga_hdn.def) >> $(abspath $(COMPACT_CHECKS))/channels.log 2>&1 \
		|| { grep -h 'channel\|Error' $(abspath $(COMPACT_CHECKS))/channels.log; exit 1; }
	@grep -h '^channel rows' $(COMPACT_CHECKS)/channels.log

# The channel check on the grid stage's DEF alone, for CI
.PHONY: compact-channels-placed
compact-channels-placed:
	@mkdir -p $(COMPACT_CHECKS)
	$(call COMPACT_CHANNEL_CHECK,$(COMPACT_FLOW)/3_pdn.def) > $(abspath $(COMPACT_CHECKS))/channels.log 2>&1 \
		|| { grep -h 'channel\|Error' $(abspath $(COMPACT_CHECKS))/channels.log; exit 1; }
	@grep -h '^channel rows' $(COMPACT_CHECKS)/channels.log

# The channel check must fail on the grid stage's DEF with the second channel, its two SRAMs and its rows,
# moved 2.48 um east, off its straps
test-compact-channels:
	@mkdir -p $(COMPACT_CHECKS)
	python3 compact/move_channel.py $(COMPACT_FLOW)/3_pdn.def 2 2.484 > $(COMPACT_CHECKS)/moved_channel.def
	@if ( $(call COMPACT_CHANNEL_CHECK,$(COMPACT_CHECKS)/moved_channel.def) ) > $(COMPACT_CHECKS)/bad_channel.log 2>&1; then \
		echo "the channel check passed a channel moved off its straps"; exit 1; \
	elif grep -q '^Error.*channel row' $(COMPACT_CHECKS)/bad_channel.log; then \
		grep -h '^Error' $(COMPACT_CHECKS)/bad_channel.log | cut -c1-150; \
		echo "the channel check failed the moved channel, as it must"; \
	else \
		tail -3 $(COMPACT_CHECKS)/bad_channel.log; echo "the channel check failed for another reason"; exit 1; \
	fi

# Row area and cell area by region of the placed and routed blocks (the specification's table of room)
.PHONY: compact-room
compact-room:
	@mkdir -p $(COMPACT_CHECKS)
	python3 compact/room.py $(COMPACT_FLOW)/5_place.def $(addprefix --lef ,$(COMPACT_LEFS)) > $(COMPACT_CHECKS)/room_place.txt
	python3 compact/room.py $(COMPACT_FINAL)/inanga_hdn.def $(addprefix --lef ,$(COMPACT_LEFS)) > $(COMPACT_CHECKS)/room_final.txt
	@cat $(COMPACT_CHECKS)/room_place.txt $(COMPACT_CHECKS)/room_final.txt

# Spare reach from every row site of the routed block, so that a later fix finds spares within the rule
# wherever it places a cell
.PHONY: compact-spare-reach test-compact-spare-reach
compact-spare-reach:
	@mkdir -p $(COMPACT_CHECKS)
	python3 compact/spare_reach.py --plan compact/spares.tsv --def $(COMPACT_FINAL)/inanga_hdn.def \
		$(addprefix --lef ,$(COMPACT_LEFS)) > $(COMPACT_CHECKS)/spare_reach.log 2>&1; status=$$?; \
		cat $(COMPACT_CHECKS)/spare_reach.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SPARE REACH PASS' $(COMPACT_CHECKS)/spare_reach.log; then exit 1; fi

# The reach check must fail on the routed block with the third channel's island moved 20 um north
test-compact-spare-reach:
	@mkdir -p $(COMPACT_CHECKS)
	python3 compact/move_island.py $(COMPACT_FINAL)/inanga_hdn.def pins_3 20 > $(COMPACT_CHECKS)/moved_island.def
	@if python3 compact/spare_reach.py --plan compact/spares.tsv --def $(COMPACT_CHECKS)/moved_island.def \
		$(addprefix --lef ,$(COMPACT_LEFS)) > $(COMPACT_CHECKS)/bad_reach.log 2>&1; then \
		echo "the reach check passed a block with an island moved away"; exit 1; \
	elif grep -q '^SPARE REACH FAIL' $(COMPACT_CHECKS)/bad_reach.log; then \
		grep -m 2 '^FAIL' $(COMPACT_CHECKS)/bad_reach.log; echo "the reach check failed the moved island, as it must"; \
	else \
		tail -3 $(COMPACT_CHECKS)/bad_reach.log; echo "the reach check failed for another reason"; exit 1; \
	fi
