# Layout of the wide-memory derivative. Its stage scripts are the 1.0 scripts with compact/flow.patch,
# lp/flow.patch and wide/flow.patch on top, and the derivative's own floorplan and channel rule from wide/flow/,
# run by the 1.0 make rules from a tree of its own whose build/flow is build/wide/flow.

WIDE_FLOW := $(WIDE_DIR)/flow
WIDE_TREE := $(WIDE_DIR)/tree
WIDE_FINAL := $(WIDE_FLOW)/final
WIDE_CHECKS := $(WIDE_DIR)/checks
WIDE_LINKS := Makefile ci.mk checks.mk views.mk tests signoff eco eco2 eco3 1g25 compact lp wide design.json doc
WIDE_LEFS = $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/fakeram7_256x256.lef

.PHONY: wide-tree wide-synth wide-place wide-cts wide-global-route wide-route wide-finish wide-outline wide-measure

# Stage scripts with the three patches and the derivative's own files, and links to the rest
wide-tree:
	@mkdir -p $(WIDE_FLOW) && fresh=$$(mktemp -d $(WIDE_DIR)/flow_scripts.XXXXXX) && cp -r flow/. $$fresh/ \
		&& patch -p2 -s -d $$fresh < compact/flow.patch \
		&& patch -p2 -s -d $$fresh < lp/flow.patch \
		&& patch -p2 -s -d $$fresh < wide/flow.patch \
		&& cp wide/flow/*.tcl $$fresh/ \
		&& mkdir -p $(WIDE_TREE)/build && rm -rf $(WIDE_TREE)/flow && mv $$fresh $(WIDE_TREE)/flow
	@for entry in $(WIDE_LINKS); do ln -sfn $(abspath $$entry) $(WIDE_TREE)/$$entry; done
	@rm -rf $(WIDE_TREE)/scripts && cp -r scripts $(WIDE_TREE)/scripts && cp wide/scripts/*.tcl $(WIDE_TREE)/scripts/
	@if [ -d $(WIDE_TREE)/tools ] && [ ! -L $(WIDE_TREE)/tools ]; then rm -rf $(WIDE_TREE)/tools; fi
	@ln -sfn $(abspath tools) $(WIDE_TREE)/tools
	@ln -sfn $(abspath wide/constraints) $(WIDE_TREE)/constraints
	@ln -sfn $(abspath $(WIDE_SRC)/rtl) $(WIDE_TREE)/rtl && ln -sfn $(abspath $(WIDE_SRC)/tb) $(WIDE_TREE)/tb
	@ln -sfn $(abspath $(WIDE_FLOW)) $(WIDE_TREE)/build/flow

# A 1.0 make target, run in the derivative's tree on its sources with its SRAM macro; the spare plan and the
# pin table join the inputs that every stage hashes
WIDE_SETUP_EXTRA := flow/spares.tcl flow/scan_leaves.tcl wide/spares.tsv wide/pins.tsv
WIDE_MAKE = $(MAKE) --no-print-directory -C $(WIDE_TREE) THREADS=$(THREADS) SOURCES='$(abspath $(WIDE_SOURCES))' \
	SRAM_MACRO=fakeram7_256x256 \
	SETUP='flow/settings.tcl flow/setup.tcl tools/hooks/layout_options.tcl $(WIDE_SETUP_EXTRA)'

wide-synth: wide-src wide-tree
	$(WIDE_MAKE) synth

wide-place: wide-src wide-tree
	$(WIDE_MAKE) place

wide-cts: wide-src wide-tree
	$(WIDE_MAKE) cts

wide-global-route: wide-src wide-tree
	$(WIDE_MAKE) global_route

wide-route: wide-src wide-tree
	$(WIDE_MAKE) route

wide-finish: wide-src wide-tree
	$(WIDE_MAKE) finish

# Scan netlist by unit and the outline table, from the synthesized netlist and the flow's own count of it
wide-outline: wide-synth
	@mkdir -p $(WIDE_CHECKS)
	python3 wide/outline.py $(WIDE_FLOW)/synth/inanga_hdn.v $(addprefix --lef ,$(WIDE_LEFS)) \
		--figures $(WIDE_FLOW)/figures.txt > $(WIDE_CHECKS)/outline.txt; status=$$?; \
		cat $(WIDE_CHECKS)/outline.txt; exit $$status

# The outline must fail on figures whose synthesis count differs from the netlist's by one cell
.PHONY: test-wide-outline
test-wide-outline:
	@mkdir -p $(WIDE_CHECKS)
	awk '$$2 == "synth_cells" { $$3 = $$3 + 1 } 1' $(WIDE_FLOW)/figures.txt > $(WIDE_CHECKS)/bad_figures.txt
	@if python3 wide/outline.py $(WIDE_FLOW)/synth/inanga_hdn.v $(addprefix --lef ,$(WIDE_LEFS)) \
		--figures $(WIDE_CHECKS)/bad_figures.txt > $(WIDE_CHECKS)/bad_outline.txt 2>&1; then \
		echo "the outline passed a count that differs from the flow's"; exit 1; \
	elif grep -q '^synth_cells: the flow counts' $(WIDE_CHECKS)/bad_outline.txt; then \
		cat $(WIDE_CHECKS)/bad_outline.txt; echo "the outline failed the differing count, as it must"; \
	else \
		tail -3 $(WIDE_CHECKS)/bad_outline.txt; echo "the outline failed for another reason"; exit 1; \
	fi

# Static drop estimate of the routed block, or of the DEF given (relative to the derivative's tree), fed at the
# level's bumps. The rest of the power is ws2's total on the sustained run less its SRAM rows (41.65 - 28.65 mW).
WIDE_IR_INPUT ?= build/flow/final/inanga_hdn.def
.PHONY: wide-ir-estimate
wide-ir-estimate: wide-src wide-tree
	$(WIDE_MAKE) -o place ir-estimate IR_LEVEL=inanga_hdn_wide IR_LOGIC_MW=13.0 IR_INPUT=$(WIDE_IR_INPUT)

# Spares of the derivative's plan on the routed block, from every logic cell and from every row site
.PHONY: wide-check-spares wide-spare-reach
wide-check-spares:
	@mkdir -p $(WIDE_CHECKS)
	@python3 scripts/check_spares.py --plan wide/spares.tsv --def $(WIDE_FINAL)/inanga_hdn.def \
		--netlist $(WIDE_FINAL)/inanga_hdn.v --chains $(WIDE_FINAL)/scan_chains.tsv \
		$(foreach lef,$(WIDE_LEFS),--lef $(lef)) --list $(WIDE_FINAL)/inanga_hdn_spares.tsv \
		> $(WIDE_CHECKS)/spares.log 2>&1; status=$$?; \
		cat $(WIDE_CHECKS)/spares.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECK SPARES PASS' $(WIDE_CHECKS)/spares.log; then exit 1; fi

wide-spare-reach:
	@mkdir -p $(WIDE_CHECKS)
	python3 compact/spare_reach.py --plan wide/spares.tsv --def $(WIDE_FINAL)/inanga_hdn.def \
		$(addprefix --lef ,$(WIDE_LEFS)) > $(WIDE_CHECKS)/spare_reach.log 2>&1; status=$$?; \
		cat $(WIDE_CHECKS)/spare_reach.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SPARE REACH PASS' $(WIDE_CHECKS)/spare_reach.log; then exit 1; fi

# Worst path of each class at global routing, on routes made again, with both halves of the SRAM read path;
# the placement picture and the congestion map with the SRAMs masked
wide-measure: wide-global-route
	@mkdir -p $(WIDE_CHECKS)
	cd $(WIDE_TREE) && CLASS_DB=build/flow/7_global_route.odb CLASS_TREE_BUILT=1 CLASS_GLOBAL_ROUTE=1 \
		CLASS_OUT=$(abspath $(WIDE_CHECKS))/path_classes_grt.tsv $(PNR_CMD) $(abspath wide/path_classes.tcl) \
		> $(abspath $(WIDE_CHECKS))/path_classes_grt.log 2>&1 || { tail -5 $(abspath $(WIDE_CHECKS))/path_classes_grt.log; exit 1; }
	cd $(WIDE_TREE) && PICTURE_DEF=build/flow/5_place.def PICTURE_PNG=$(abspath $(WIDE_CHECKS))/placed.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
		> $(abspath $(WIDE_CHECKS))/placed.log 2>&1 || { tail -5 $(abspath $(WIDE_CHECKS))/placed.log; exit 1; }
	@$(MAKE) --no-print-directory wide-congestion
	@grep -h '^FIGURE' $(WIDE_FLOW)/global_route.log
	@column -t -s '	' $(WIDE_CHECKS)/path_classes_grt.tsv | cut -c1-120

# Worst path of each class on the routed block, extracted
.PHONY: wide-classes
wide-classes:
	@mkdir -p $(WIDE_CHECKS)
	cd $(WIDE_TREE) && CLASS_DB=build/flow/9_final.odb CLASS_TREE_BUILT=1 CLASS_SPEF=build/flow/final/inanga_hdn.spef \
		CLASS_OUT=$(abspath $(WIDE_CHECKS))/path_classes.tsv $(PNR_CMD) $(abspath wide/path_classes.tcl) \
		> $(abspath $(WIDE_CHECKS))/path_classes.log 2>&1 || { tail -5 $(abspath $(WIDE_CHECKS))/path_classes.log; exit 1; }
	@column -t -s '	' $(WIDE_CHECKS)/path_classes.tsv | cut -c1-120

# Each SRAM clock pin behind its own gate and repeater chain, with the slew at every pin: after the tree stage on
# placement estimates, and on the routed block with its extraction
.PHONY: wide-sram-clocks
WIDE_SRAM_CLOCK_CHECK = cd $(WIDE_TREE) && CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_OUT=$(abspath $(3)) $(PNR_CMD) \
	$(abspath wide/check_sram_clocks.tcl)
wide-sram-clocks:
	@mkdir -p $(WIDE_CHECKS)
	$(call WIDE_SRAM_CLOCK_CHECK,build/flow/6_cts.odb,,$(WIDE_CHECKS)/sram_clocks_cts.tsv) \
		> $(abspath $(WIDE_CHECKS))/sram_clocks_cts.log 2>&1 || { tail -11 $(abspath $(WIDE_CHECKS))/sram_clocks_cts.log; exit 1; }
	$(call WIDE_SRAM_CLOCK_CHECK,build/flow/9_final.odb,build/flow/final/inanga_hdn.spef,$(WIDE_CHECKS)/sram_clocks_final.tsv) \
		> $(abspath $(WIDE_CHECKS))/sram_clocks_final.log 2>&1 || { tail -11 $(abspath $(WIDE_CHECKS))/sram_clocks_final.log; exit 1; }
	@tail -1 $(WIDE_CHECKS)/sram_clocks_cts.log; column -t -s '	' $(WIDE_CHECKS)/sram_clocks_cts.tsv
	@tail -1 $(WIDE_CHECKS)/sram_clocks_final.log; column -t -s '	' $(WIDE_CHECKS)/sram_clocks_final.tsv

# Congestion map of the global routes, drawn as for the low-power derivative with this floorplan's regions
WIDE_CONGESTION_DB ?= $(WIDE_FLOW)/7_global_route.odb
WIDE_CONGESTION = $(WIDE_CHECKS)/congestion
.PHONY: wide-congestion
wide-congestion: private THREADS = 1
wide-congestion:
	@mkdir -p $(WIDE_CHECKS)
	@test -f $(WIDE_CONGESTION_DB) || { echo "no database $(WIDE_CONGESTION_DB)"; exit 1; }
	CONGESTION_DB=$(WIDE_CONGESTION_DB) CONGESTION_GRID=$(abspath $(WIDE_CONGESTION))_grid.tsv $(PNR_CMD) \
		lp/congestion_grid.tcl > $(WIDE_CONGESTION)_grid.log 2>&1 || { tail -5 $(WIDE_CONGESTION)_grid.log; exit 1; }
	CONGESTION_GRID=$(WIDE_CONGESTION)_grid.tsv CONGESTION_PNG=$(WIDE_CONGESTION).png \
		CONGESTION_WORST=$(WIDE_CONGESTION)_worst.png CONGESTION_SHARES=$(WIDE_CONGESTION)_shares.tsv \
		CONGESTION_LABEL='$(WIDE_CONGESTION_DB)' QT_QPA_PLATFORM=offscreen \
		$(KLAYOUT) -z -nc -rx -r wide/congestion_map.py > $(WIDE_CONGESTION).log 2>&1; status=$$?; \
		cat $(WIDE_CONGESTION).log; \
		if [ $$status -ne 0 ] || [ ! -s $(WIDE_CONGESTION).png ] || [ ! -s $(WIDE_CONGESTION)_worst.png ]; then exit 1; fi

# Channel rows of the grid stage's DEF, and of the routed block once it exists, against the M9 straps
WIDE_CHANNEL_CHECK = cd $(WIDE_TREE) && CHECK_DEF=$(abspath $(1)) $(OPENROAD) -no_splash -exit $(abspath compact/check_channels.tcl)
.PHONY: wide-channels wide-channels-placed test-wide-channels
wide-channels-placed:
	@mkdir -p $(WIDE_CHECKS)
	$(call WIDE_CHANNEL_CHECK,$(WIDE_FLOW)/3_pdn.def) > $(abspath $(WIDE_CHECKS))/channels.log 2>&1 \
		|| { grep -h 'channel\|Error' $(abspath $(WIDE_CHECKS))/channels.log; exit 1; }
	@grep -h '^channel rows' $(WIDE_CHECKS)/channels.log

wide-channels: wide-channels-placed
	$(call WIDE_CHANNEL_CHECK,$(WIDE_FINAL)/inanga_hdn.def) >> $(abspath $(WIDE_CHECKS))/channels.log 2>&1 \
		|| { grep -h 'channel\|Error' $(abspath $(WIDE_CHECKS))/channels.log; exit 1; }
	@grep -h '^channel rows' $(WIDE_CHECKS)/channels.log

# The channel check must fail on the grid stage's DEF with the second cluster's channel, its four SRAMs and its
# rows, moved 2.48 um east, off its straps
test-wide-channels:
	@mkdir -p $(WIDE_CHECKS)
	python3 wide/move_channel.py $(WIDE_FLOW)/3_pdn.def 1 2.484 > $(WIDE_CHECKS)/moved_channel.def
	@if ( $(call WIDE_CHANNEL_CHECK,$(WIDE_CHECKS)/moved_channel.def) ) > $(WIDE_CHECKS)/bad_channel.log 2>&1; then \
		echo "the channel check passed a channel moved off its straps"; exit 1; \
	elif grep -q '^Error.*channel row' $(WIDE_CHECKS)/bad_channel.log; then \
		grep -h '^Error' $(WIDE_CHECKS)/bad_channel.log | cut -c1-150; \
		echo "the channel check failed the moved channel, as it must"; \
	else \
		tail -3 $(WIDE_CHECKS)/bad_channel.log; echo "the channel check failed for another reason"; exit 1; \
	fi

# The checks that CI runs on the placed design, as for the low-power derivative: the flow checks on the global
# placement, the floorplan check, the channel rows, equivalence of the placed netlist and early sign-off. All
# run; the target fails if any failed.
.PHONY: wide-checks-placed
wide-checks-placed: wide-src wide-tree
	@status=0; \
	for check in ci-flow check-floorplan equivalence; do \
		$(WIDE_MAKE) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory wide-channels-placed || status=1; \
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_wide.toml --early $(WIDE_FLOW)/5_place.def \
		--out $(WIDE_DIR)/early > $(WIDE_DIR)/early.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL\|^SIGNOFF' $(WIDE_DIR)/early.log; \
	exit $$status

# Equivalence of the derivative's final routed netlist with its RTL
.PHONY: wide-equivalence
wide-equivalence: wide-finish
	$(WIDE_MAKE) equivalence-final
