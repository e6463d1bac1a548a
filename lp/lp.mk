# The low-power derivative (release 3.1): the compact derivative with each SRAM's clock gated by its chip enable.
# Its RTL is the compact derivative's copy with lp/rtl.patch on top, and its bench the locked bench with
# lp/bench.patch, which only adds lines. Its stage scripts are the 1.0 scripts with compact/flow.patch and then
# lp/flow.patch on top, run by the 1.0 make rules from a tree of its own.

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_FLOW := $(LP_DIR)/flow
LP_TREE := $(LP_DIR)/tree
LP_FINAL := $(LP_FLOW)/final
LP_CHECKS := $(LP_DIR)/checks
LP_VIEWS := $(LP_DIR)/views
LP_VIEWS_CHECK := $(LP_DIR)/views_check
LP_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')
LP_LINKS := Makefile ci.mk checks.mk views.mk tools tests signoff eco eco2 eco3 1g25 compact lp wide design.json doc

.PHONY: lp-src lp-tree lp-synth lp-place lp-cts lp-global-route lp-route lp-finish lp-measure lp-fourstate

# Patched copy of the compact derivative's RTL and bench, replaced only if it differs
lp-src: compact-src
	@mkdir -p $(LP_SRC) && fresh=$$(mktemp -d $(LP_DIR)/src.XXXXXX) && cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $$fresh/ \
		&& patch -p1 -s -d $$fresh < lp/rtl.patch \
		&& if [ -s lp/bench.patch ]; then patch -p1 -F0 -s -d $$fresh < lp/bench.patch; fi \
		&& if diff -r -q $$fresh $(LP_SRC) > /dev/null 2>&1; then rm -rf $$fresh; \
		else rm -rf $(LP_SRC) && mv $$fresh $(LP_SRC); fi

# Stage scripts with both patches, and links to the rest; build/flow is the derivative's flow folder
lp-tree:
	@mkdir -p $(LP_FLOW) && fresh=$$(mktemp -d $(LP_DIR)/flow_scripts.XXXXXX) && cp -r flow/. $$fresh/ \
		&& patch -p2 -s -d $$fresh < compact/flow.patch \
		&& if [ -s lp/flow.patch ]; then patch -p2 -s -d $$fresh < lp/flow.patch; fi \
		&& mkdir -p $(LP_TREE)/build && rm -rf $(LP_TREE)/flow && mv $$fresh $(LP_TREE)/flow
	@for entry in $(LP_LINKS); do ln -sfn $(abspath $$entry) $(LP_TREE)/$$entry; done
	@rm -rf $(LP_TREE)/scripts && cp -r scripts $(LP_TREE)/scripts
	@ln -sfn $(abspath lp/constraints) $(LP_TREE)/constraints
	@ln -sfn $(abspath $(LP_SRC)/rtl) $(LP_TREE)/rtl && ln -sfn $(abspath $(LP_SRC)/tb) $(LP_TREE)/tb
	@ln -sfn $(abspath $(LP_FLOW)) $(LP_TREE)/build/flow

# A 1.0 make target, run in the derivative's tree on its sources, with the compact derivative's spare plan and
# pin table
LP_SETUP_EXTRA := flow/spares.tcl compact/spares.tsv compact/pins.tsv
LP_MAKE = $(MAKE) --no-print-directory -C $(LP_TREE) THREADS=$(THREADS) SOURCES='$(abspath $(LP_SOURCES))' \
	SETUP='flow/settings.tcl flow/setup.tcl tools/hooks/layout_options.tcl $(LP_SETUP_EXTRA)'

lp-synth: lp-src lp-tree
	$(LP_MAKE) synth

lp-place: lp-src lp-tree
	$(LP_MAKE) place

lp-cts: lp-src lp-tree
	$(LP_MAKE) cts

lp-global-route: lp-src lp-tree
	$(LP_MAKE) global_route

lp-route: lp-src lp-tree
	$(LP_MAKE) route

lp-finish: lp-src lp-tree
	$(LP_MAKE) finish

# Worst path of each class at the end of global routing, on routes made again, and the pictures of the placement
lp-measure: lp-global-route
	@mkdir -p $(LP_CHECKS)
	cd $(LP_TREE) && CLASS_DB=build/flow/7_global_route.odb CLASS_TREE_BUILT=1 CLASS_GLOBAL_ROUTE=1 \
		CLASS_OUT=$(abspath $(LP_CHECKS))/path_classes_grt.tsv $(PNR_CMD) $(abspath 1g25/path_classes.tcl) \
		> $(abspath $(LP_CHECKS))/path_classes_grt.log 2>&1 || { tail -5 $(abspath $(LP_CHECKS))/path_classes_grt.log; exit 1; }
	cd $(LP_TREE) && PICTURE_DEF=build/flow/5_place.def PICTURE_PNG=$(abspath $(LP_CHECKS))/placed.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
		> $(abspath $(LP_CHECKS))/placed.log 2>&1 || { tail -5 $(abspath $(LP_CHECKS))/placed.log; exit 1; }
	@grep -h '^FIGURE' $(LP_FLOW)/global_route.log
	@column -t -s '	' $(LP_CHECKS)/path_classes_grt.tsv | cut -c1-110

# Four-state run of the derivative's RTL, with the SRAM clock checks bound in
lp-fourstate: private SOURCES = $(LP_SOURCES) $(LP_CLOCK_CHECK_FILES)
lp-fourstate: lp-src
	$(FOURSTATE_CMD)

.PHONY: lp-classes lp-check-spares lp-checks lp-equivalence lp-views lp-signoff lp-channels lp-spare-reach lp-room

# Worst path of each class on the routed block, extracted
lp-classes: lp-finish
	@mkdir -p $(LP_CHECKS)
	cd $(LP_TREE) && CLASS_DB=build/flow/9_final.odb CLASS_TREE_BUILT=1 CLASS_SPEF=build/flow/final/inanga_hdn.spef \
		CLASS_OUT=$(abspath $(LP_CHECKS))/path_classes.tsv $(PNR_CMD) $(abspath 1g25/path_classes.tcl) \
		> $(abspath $(LP_CHECKS))/path_classes.log 2>&1 || { tail -5 $(abspath $(LP_CHECKS))/path_classes.log; exit 1; }
	@column -t -s '	' $(LP_CHECKS)/path_classes.tsv | cut -c1-110

# Spares of the compact derivative's plan on the routed block
lp-check-spares:
	@mkdir -p $(LP_CHECKS)
	@python3 scripts/check_spares.py --plan compact/spares.tsv --def $(LP_FINAL)/inanga_hdn.def \
		--netlist $(LP_FINAL)/inanga_hdn.v --chains $(LP_FINAL)/scan_chains.tsv \
		$(foreach lef,$(SPARES_LEFS),--lef $(lef)) --list $(LP_FINAL)/inanga_hdn_spares.tsv \
		> $(LP_CHECKS)/spares.log 2>&1; status=$$?; \
		cat $(LP_CHECKS)/spares.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECK SPARES PASS' $(LP_CHECKS)/spares.log; then exit 1; fi

lp-channels:
	@mkdir -p $(LP_CHECKS)
	cd $(LP_TREE) && CHECK_DEF=$(abspath $(LP_FLOW)/3_pdn.def) $(OPENROAD) -no_splash -exit $(abspath compact/check_channels.tcl) \
		> $(abspath $(LP_CHECKS))/channels.log 2>&1 || { grep -h 'channel\|Error' $(abspath $(LP_CHECKS))/channels.log; exit 1; }
	cd $(LP_TREE) && CHECK_DEF=$(abspath $(LP_FINAL)/inanga_hdn.def) $(OPENROAD) -no_splash -exit $(abspath compact/check_channels.tcl) \
		>> $(abspath $(LP_CHECKS))/channels.log 2>&1 || { grep -h 'channel\|Error' $(abspath $(LP_CHECKS))/channels.log; exit 1; }
	@grep -h '^channel rows' $(LP_CHECKS)/channels.log

# The channel check on the grid stage's DEF alone, for CI
.PHONY: lp-channels-placed
lp-channels-placed:
	@mkdir -p $(LP_CHECKS)
	cd $(LP_TREE) && CHECK_DEF=$(abspath $(LP_FLOW)/3_pdn.def) $(OPENROAD) -no_splash -exit $(abspath compact/check_channels.tcl) \
		> $(abspath $(LP_CHECKS))/channels.log 2>&1 || { grep -h 'channel\|Error' $(abspath $(LP_CHECKS))/channels.log; exit 1; }
	@grep -h '^channel rows' $(LP_CHECKS)/channels.log

lp-spare-reach:
	@mkdir -p $(LP_CHECKS)
	python3 compact/spare_reach.py --plan compact/spares.tsv --def $(LP_FINAL)/inanga_hdn.def \
		$(addprefix --lef ,$(COMPACT_LEFS)) > $(LP_CHECKS)/spare_reach.log 2>&1; status=$$?; \
		cat $(LP_CHECKS)/spare_reach.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SPARE REACH PASS' $(LP_CHECKS)/spare_reach.log; then exit 1; fi

lp-room:
	@mkdir -p $(LP_CHECKS)
	python3 compact/room.py $(LP_FLOW)/5_place.def $(addprefix --lef ,$(COMPACT_LEFS)) > $(LP_CHECKS)/room_place.txt
	python3 compact/room.py $(LP_FINAL)/inanga_hdn.def $(addprefix --lef ,$(COMPACT_LEFS)) > $(LP_CHECKS)/room_final.txt
	@cat $(LP_CHECKS)/room_place.txt $(LP_CHECKS)/room_final.txt

# Equivalence of the derivative's final routed netlist with its RTL
lp-equivalence: lp-finish
	$(LP_MAKE) equivalence-final

# Whole sign-off of the derivative, into its own folder
LP_SIGNOFF_OUT := build/signoff_lp
lp-signoff: lp-finish
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_lp.toml --out $(LP_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(LP_FLOW)/signoff.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^OPEN\|^ERROR\|^  *fail\|^SIGNOFF' $(LP_FLOW)/signoff.log; exit $$status

# Each SRAM clock pin behind its own gate and repeater chain, with the slew at every pin: after the tree stage
# on placement estimates, and on the routed block with its extraction
.PHONY: lp-sram-clocks test-lp-sram-clocks
LP_SRAM_CLOCK_CHECK = cd $(LP_TREE) && CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_OUT=$(abspath $(3)) $(PNR_CMD) $(abspath lp/check_sram_clocks.tcl)
lp-sram-clocks:
	@mkdir -p $(LP_CHECKS)
	$(call LP_SRAM_CLOCK_CHECK,build/flow/6_cts.odb,,$(LP_CHECKS)/sram_clocks_cts.tsv) > $(abspath $(LP_CHECKS))/sram_clocks_cts.log 2>&1 \
		|| { tail -11 $(abspath $(LP_CHECKS))/sram_clocks_cts.log; exit 1; }
	$(call LP_SRAM_CLOCK_CHECK,build/flow/9_final.odb,build/flow/final/inanga_hdn.spef,$(LP_CHECKS)/sram_clocks_final.tsv) \
		> $(abspath $(LP_CHECKS))/sram_clocks_final.log 2>&1 || { tail -11 $(abspath $(LP_CHECKS))/sram_clocks_final.log; exit 1; }
	@tail -1 $(LP_CHECKS)/sram_clocks_cts.log; column -t -s '	' $(LP_CHECKS)/sram_clocks_cts.tsv
	@tail -1 $(LP_CHECKS)/sram_clocks_final.log; column -t -s '	' $(LP_CHECKS)/sram_clocks_final.tsv

# The check must fail on the tree stage's database with SRAM (1, 1) hung on the ungated tree
test-lp-sram-clocks:
	@mkdir -p $(LP_CHECKS)
	cd $(LP_TREE) && SPOIL_DB=build/flow/6_cts.odb SPOIL_OUT=$(abspath $(LP_CHECKS))/ungated_sram.odb $(PNR_CMD) \
		$(abspath lp/spoil_sram_clock.tcl) > $(abspath $(LP_CHECKS))/ungated_sram.log 2>&1 || { tail -5 $(LP_CHECKS)/ungated_sram.log; exit 1; }
	@if ( $(call LP_SRAM_CLOCK_CHECK,$(abspath $(LP_CHECKS))/ungated_sram.odb,,$(LP_CHECKS)/bad_sram_clocks.tsv) ) \
		> $(LP_CHECKS)/bad_sram_clocks.log 2>&1; then \
		echo "the SRAM clock check passed an SRAM on the ungated tree"; exit 1; \
	elif grep -q '^SRAM CLOCKS FAIL' $(LP_CHECKS)/bad_sram_clocks.log; then \
		grep -h 'u_sram_1_1\|^SRAM CLOCKS' $(LP_CHECKS)/bad_sram_clocks.log; echo "the SRAM clock check failed the ungated SRAM, as it must"; \
	else \
		tail -3 $(LP_CHECKS)/bad_sram_clocks.log; echo "the SRAM clock check failed for another reason"; exit 1; \
	fi

# The project's own checks on the derivative, as for the compact derivative, with the SRAM clocks, the proof of
# the changed unit, the bench patch and the bench's clock assertions. Its four-state run has the SRAM clock checks
# bound in. All run; the target fails if any failed.
.PHONY: lp-checks
lp-checks: lp-finish
	@status=0; \
	for check in ci-flow check-floorplan check-floorplan-final check-clock scan-shift check-targets; do \
		$(LP_MAKE) $$check || status=1; \
	done; \
	for check in lp-fourstate lp-check-spares lp-channels lp-spare-reach lp-room lp-classes lp-sram-clocks lp-proof \
		lp-bench-patch lp-clock-checks; do \
		$(MAKE) --no-print-directory -o lp-finish $$check || status=1; \
	done; \
	exit $$status

# Hand-off views of the derivative with its list of spares, read back and proved as for the compact derivative
lp-views: lp-finish
	@rm -rf $(LP_VIEWS) && mkdir -p $(LP_VIEWS)
	cp $(addprefix $(LP_FINAL)/,$(VIEWS_FILES)) $(LP_VIEWS)/
	cd $(LP_TREE) && $(call VIEW_SDC_CMD,func,$(abspath $(LP_VIEWS))/inanga_hdn_func.sdc)
	cd $(LP_TREE) && $(call VIEW_SDC_CMD,shift,$(abspath $(LP_VIEWS))/inanga_hdn_shift.sdc)
	tclsh flow/views_chains.tcl $(LP_FINAL)/scan_chains.tsv $(LP_FINAL)/scan_chains.txt \
		$(LP_VIEWS)/inanga_hdn_scan_chains.tsv
	@$(MAKE) --no-print-directory -o lp-finish lp-check-spares
	cp $(LP_FINAL)/inanga_hdn_spares.tsv $(LP_VIEWS)/
	@$(MAKE) --no-print-directory check-views VIEWS_DIR=$(LP_VIEWS) VIEWS_CHECK_DIR=$(LP_VIEWS_CHECK)
	cp $(LP_CHECKS)/spares.log $(LP_VIEWS_CHECK)/
	@$(MAKE) --no-print-directory -o lp-finish lp-equivalence
	tclsh flow/views_manifest.tcl $(LP_VIEWS) $(LP_VIEWS_CHECK) \
		"$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no -- . ':(exclude)runs')" || echo -dirty)" \
		$(ASAP7_PLATFORM)/rcx_patterns.rules lp-views lp-equivalence "the derivative's RTL" lp-check-spares

include lp/congestion.mk lp/power.mk lp/causes.mk lp/compare.mk

# Power on the sensor-rate run, from sign-off's power check alone, on release 3.0's layout and on this one
LP_SENSOR_BASE_OUT := build/power_compact_sensor
LP_SENSOR_OUT := build/power_lp_sensor
.PHONY: lp-sensor-power lp-power-targets test-lp-power-targets
lp-sensor-power: lp-src
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_compact_sensor.toml --only power --out $(LP_SENSOR_BASE_OUT) \
		> $(LP_DIR)/power_compact_sensor.log 2>&1
	@grep -q '^PASS  power' $(LP_DIR)/power_compact_sensor.log || { tail -5 $(LP_DIR)/power_compact_sensor.log; exit 1; }
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_lp.toml --only power -D workload="test=workload +sensor_rate" \
		--out $(LP_SENSOR_OUT) > $(LP_DIR)/power_lp_sensor.log 2>&1
	@grep -q '^PASS  power' $(LP_DIR)/power_lp_sensor.log || { tail -5 $(LP_DIR)/power_lp_sensor.log; exit 1; }
	@grep -h '^figures' $(LP_DIR)/power_compact_sensor.log $(LP_DIR)/power_lp_sensor.log

# Power tables of both runs on both layouts, with the counted SRAM clock edges, and the power targets: on the
# sensor-rate run the SRAMs with their gates and chains fall by at least 80% of what the idle edges predict and
# the total is at least 10% lower; on the sustained run the total is not higher. The sustained run's power
# comes from each level's whole sign-off.
LP_POWER_BASE ?= $(COMPACT_SIGNOFF_OUT)
LP_POWER_SUSTAINED ?= $(LP_SIGNOFF_OUT)
lp-power-targets:
	@mkdir -p $(LP_CHECKS)
	python3 lp/power_tables.py release_3.0=$(LP_POWER_BASE) release_3.1=$(LP_POWER_SUSTAINED) --edges lp/sram_edges.tsv \
		--workload test=workload --tsv $(LP_CHECKS)/power_sustained$(LP_POWER_SUFFIX).tsv \
		> $(LP_CHECKS)/power_sustained$(LP_POWER_SUFFIX).rst
	python3 lp/power_tables.py release_3.0=$(LP_SENSOR_BASE_OUT) release_3.1=$(LP_SENSOR_OUT) --edges lp/sram_edges.tsv \
		--workload test=workload,sensor_rate --tsv $(LP_CHECKS)/power_sensor$(LP_POWER_SUFFIX).tsv \
		> $(LP_CHECKS)/power_sensor$(LP_POWER_SUFFIX).rst
	python3 lp/power_targets.py $(LP_CHECKS)/power_sustained$(LP_POWER_SUFFIX).tsv \
		$(LP_CHECKS)/power_sensor$(LP_POWER_SUFFIX).tsv release_3.0 release_3.1

# The targets must fail with the two layouts' power folders taken the other way round
test-lp-power-targets:
	@if $(MAKE) --no-print-directory lp-power-targets LP_POWER_SUFFIX=_swapped \
		LP_POWER_BASE=$(LP_POWER_SUSTAINED) LP_POWER_SUSTAINED=$(LP_POWER_BASE) \
		LP_SENSOR_BASE_OUT=$(LP_SENSOR_OUT) LP_SENSOR_OUT=$(LP_SENSOR_BASE_OUT) > $(LP_CHECKS)/bad_power_targets.log 2>&1; then \
		echo "the power targets passed with the layouts swapped"; exit 1; \
	elif grep -q '^POWER TARGETS FAIL' $(LP_CHECKS)/bad_power_targets.log; then \
		grep -h '^FAIL' $(LP_CHECKS)/bad_power_targets.log; echo "the power targets failed the swapped layouts, as they must"; \
	else \
		tail -3 $(LP_CHECKS)/bad_power_targets.log; echo "the power targets failed for another reason"; exit 1; \
	fi
