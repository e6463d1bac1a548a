# The 1.25 GHz grade: release 1.3's function on base layers of its own, closed at 800 ps in the 1.3 outline
# with the 1.3 pins. Its RTL is the ECO 3 patched copy with 1g25/rtl.patch on top. Its stage scripts are the
# 1.0 scripts with 1g25/flow.patch on top, run by the 1.0 make rules from a tree whose constraints, RTL and
# build/flow are the grade's own.

GRADE_DIR := build/1g25
GRADE_SRC := $(GRADE_DIR)/src
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("1g25/design.json"))["files"]))')
# Repository entries that the tree takes as they stand
GRADE_LINKS := Makefile ci.mk checks.mk views.mk tools tests signoff eco eco2 eco3 1g25 compact lp wide design.json doc

.PHONY: grade-src grade-tree grade-synth grade-place grade-global-route grade-route grade-finish

# Patched copy of the 1.3 RTL and bench, replaced only if it differs
grade-src: eco3-src
	@mkdir -p $(GRADE_DIR) && fresh=$$(mktemp -d $(GRADE_DIR)/src.XXXXXX) && cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $$fresh/ \
		&& if [ -s 1g25/rtl.patch ]; then patch -p1 -s -d $$fresh < 1g25/rtl.patch; fi \
		&& if diff -r -q $$fresh $(GRADE_SRC) > /dev/null 2>&1; then rm -rf $$fresh; \
		else rm -rf $(GRADE_SRC) && mv $$fresh $(GRADE_SRC); fi

# Stage scripts with the grade's patch, and links to the rest; build/flow is the grade's flow folder. The
# check scripts are copied, not linked, because they find the settings beside themselves.
grade-tree:
	@mkdir -p $(GRADE_FLOW) && fresh=$$(mktemp -d $(GRADE_DIR)/flow_scripts.XXXXXX) && cp -r flow/. $$fresh/ \
		&& if [ -s 1g25/flow.patch ]; then patch -p2 -s -d $$fresh < 1g25/flow.patch; fi \
		&& mkdir -p $(GRADE_TREE)/build && rm -rf $(GRADE_TREE)/flow && mv $$fresh $(GRADE_TREE)/flow
	@for entry in $(GRADE_LINKS); do ln -sfn $(abspath $$entry) $(GRADE_TREE)/$$entry; done
	@rm -rf $(GRADE_TREE)/scripts && cp -r scripts $(GRADE_TREE)/scripts
	@ln -sfn $(abspath 1g25/constraints) $(GRADE_TREE)/constraints
	@ln -sfn $(abspath $(GRADE_SRC)/rtl) $(GRADE_TREE)/rtl && ln -sfn $(abspath $(GRADE_SRC)/tb) $(GRADE_TREE)/tb
	@ln -sfn $(abspath $(GRADE_FLOW)) $(GRADE_TREE)/build/flow

# A 1.0 make target, run in the grade's tree on the grade's sources. The spare stage, its plan and the pin
# table join the inputs that every stage hashes.
GRADE_SETUP := flow/settings.tcl flow/setup.tcl tools/hooks/layout_options.tcl flow/spares.tcl eco2/spares.tsv \
	1g25/pins.tsv
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) THREADS=$(THREADS) SOURCES='$(abspath $(GRADE_SOURCES))' \
	SETUP='$(GRADE_SETUP)'

grade-synth: grade-src grade-tree
	$(GRADE_MAKE) synth

grade-place: grade-src grade-tree
	$(GRADE_MAKE) place

grade-global-route: grade-src grade-tree
	$(GRADE_MAKE) global_route

grade-route: grade-src grade-tree
	$(GRADE_MAKE) route

grade-finish: grade-src grade-tree
	$(GRADE_MAKE) finish

# Static drop estimate of the grade's placement, at its bumps and its SRAM power
.PHONY: grade-ir-estimate
grade-ir-estimate: grade-src grade-tree
	$(GRADE_MAKE) ir-estimate IR_LEVEL=inanga_hdn_1g25

# Four-state run of the grade's RTL
.PHONY: grade-fourstate
grade-fourstate: private SOURCES = $(GRADE_SOURCES)
grade-fourstate: grade-src
	$(FOURSTATE_CMD)

GRADE_FINAL := $(GRADE_FLOW)/final
GRADE_CHECKS := $(GRADE_DIR)/checks
GRADE_VIEWS := $(GRADE_DIR)/views
GRADE_VIEWS_CHECK := $(GRADE_DIR)/views_check

.PHONY: grade-classes grade-check-spares grade-checks grade-equivalence grade-views grade-signoff grade-pins grade-rtl

# While 1g25/rtl.patch is empty, every unit of the grade must be its 1.3 form byte for byte, so the proofs and the
# mutant proof of 1.3 hold for it unchanged. Against ECO 1's copy (GRADE_RTL_REFERENCE=build/eco1/src/rtl) it
# must fail.
GRADE_RTL_REFERENCE = $(ECO3_SRC)/rtl
grade-rtl: grade-src
	@if [ -s 1g25/rtl.patch ]; then echo "1g25/rtl.patch changes the RTL: each changed unit needs its own proof"; exit 1; fi
	@diff -r $(GRADE_RTL_REFERENCE) $(GRADE_SRC)/rtl > $(GRADE_DIR)/rtl.diff \
		&& echo "the grade's RTL is the 1.3 RTL, file for file" \
		|| { head -5 $(GRADE_DIR)/rtl.diff; echo "the grade's RTL differs from $(GRADE_RTL_REFERENCE)"; exit 1; }

# The committed pin table must be what its generator gives from the 1.3 final DEF
GRADE_PINS_DEF = $(ECO3_FLOW)/final/inanga_hdn.def
grade-pins: eco3-layout
	@mkdir -p $(GRADE_CHECKS)
	python3 1g25/pins.py $(GRADE_PINS_DEF) $(GRADE_CHECKS)/pins.tsv
	@if cmp -s $(GRADE_CHECKS)/pins.tsv 1g25/pins.tsv; then echo "the pin table is its generator's output"; \
	else diff 1g25/pins.tsv $(GRADE_CHECKS)/pins.tsv | head; echo "the pin table differs from its generator's output"; exit 1; fi

# The pin check must fail on a copy of the 1.3 DEF with one filtered-stream pin moved to the west edge
.PHONY: test-grade-pins
test-grade-pins: eco3-layout
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/move_pin.py $(ECO3_FLOW)/final/inanga_hdn.def 'filt_tdata[0]' west > $(GRADE_CHECKS)/moved_pin.def
	@if $(MAKE) --no-print-directory -o eco3-layout grade-pins GRADE_PINS_DEF=$(GRADE_CHECKS)/moved_pin.def \
		> $(GRADE_CHECKS)/bad_pins.log 2>&1; then \
		echo "the pin check passed a DEF with a moved pin"; exit 1; \
	else \
		grep -h 'filt_tdata\[0\]\|differs' $(GRADE_CHECKS)/bad_pins.log; echo "the pin check failed the moved pin, as it must"; \
	fi

# Worst path of each class on the routed block, extracted, with the figures of the run records
grade-classes: grade-finish
	@mkdir -p $(GRADE_CHECKS)
	cd $(GRADE_TREE) && CLASS_DB=build/flow/9_final.odb CLASS_TREE_BUILT=1 CLASS_SPEF=build/flow/final/inanga_hdn.spef \
		CLASS_OUT=$(abspath $(GRADE_CHECKS))/path_classes.tsv $(PNR_CMD) $(abspath 1g25/path_classes.tcl) \
		> $(abspath $(GRADE_CHECKS))/path_classes.log 2>&1 || { tail -5 $(abspath $(GRADE_CHECKS))/path_classes.log; exit 1; }
	@column -t -s '	' $(GRADE_CHECKS)/path_classes.tsv | cut -c1-110

# Spares of the plan on the grade's routed block. There is no earlier layout of the grade to compare with.
grade-check-spares:
	@mkdir -p $(GRADE_CHECKS)
	@python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(GRADE_FINAL)/inanga_hdn.def \
		--netlist $(GRADE_FINAL)/inanga_hdn.v --chains $(GRADE_FINAL)/scan_chains.tsv \
		$(foreach lef,$(SPARES_LEFS),--lef $(lef)) --list $(GRADE_FINAL)/inanga_hdn_spares.tsv \
		> $(GRADE_CHECKS)/spares.log 2>&1; status=$$?; \
		cat $(GRADE_CHECKS)/spares.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECK SPARES PASS' $(GRADE_CHECKS)/spares.log; then exit 1; fi

# The project's own checks on the grade, as for 1.0: the flow checks on the global placement, the floorplan on
# the placed and routed DEFs, the clock, the scan shift through every chain, the targets that sign-off does not
# measure, the four-state run, the spares and the path classes. All run; the target fails if any failed.
grade-checks: grade-finish
	@status=0; \
	for check in ci-flow check-floorplan check-floorplan-final check-clock scan-shift check-targets fourstate; do \
		$(GRADE_MAKE) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory grade-check-spares || status=1; \
	$(MAKE) --no-print-directory grade-pins || status=1; \
	$(MAKE) --no-print-directory grade-rtl || status=1; \
	$(MAKE) --no-print-directory -o grade-finish grade-classes || status=1; \
	exit $$status

# Equivalence of the grade's final routed netlist with the grade's RTL
grade-equivalence: grade-finish
	$(GRADE_MAKE) equivalence-final

# Hand-off views of the grade with its list of spares, read back and proved as for 1.0, with a manifest naming
# the commit
grade-views: grade-finish
	@rm -rf $(GRADE_VIEWS) && mkdir -p $(GRADE_VIEWS)
	cp $(addprefix $(GRADE_FINAL)/,$(VIEWS_FILES)) $(GRADE_VIEWS)/
	cd $(GRADE_TREE) && $(call VIEW_SDC_CMD,func,$(abspath $(GRADE_VIEWS))/inanga_hdn_func.sdc)
	cd $(GRADE_TREE) && $(call VIEW_SDC_CMD,shift,$(abspath $(GRADE_VIEWS))/inanga_hdn_shift.sdc)
	tclsh flow/views_chains.tcl $(GRADE_FINAL)/scan_chains.tsv $(GRADE_FINAL)/scan_chains.txt \
		$(GRADE_VIEWS)/inanga_hdn_scan_chains.tsv
	@$(MAKE) --no-print-directory -o grade-finish grade-check-spares
	cp $(GRADE_FINAL)/inanga_hdn_spares.tsv $(GRADE_VIEWS)/
	@$(MAKE) --no-print-directory check-views VIEWS_DIR=$(GRADE_VIEWS) VIEWS_CHECK_DIR=$(GRADE_VIEWS_CHECK)
	cp $(GRADE_CHECKS)/spares.log $(GRADE_VIEWS_CHECK)/
	@$(MAKE) --no-print-directory -o grade-finish grade-equivalence
	tclsh flow/views_manifest.tcl $(GRADE_VIEWS) $(GRADE_VIEWS_CHECK) \
		"$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs')" || echo -dirty)" \
		$(ASAP7_PLATFORM)/rcx_patterns.rules grade-views grade-equivalence "the grade's RTL" grade-check-spares

# Whole sign-off of the grade, into its own folder
GRADE_SIGNOFF_OUT := build/signoff_1g25
grade-signoff: grade-finish
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_1g25.toml --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(GRADE_FLOW)/signoff.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(GRADE_FLOW)/signoff.log; exit $$status
