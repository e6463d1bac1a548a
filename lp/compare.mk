# Release 3.1 (the low-power derivative) against release 3.0: placed cells by kind, stage and unit, routed wire by
# net class, clock arrival by group of sinks, the SRAMs' own clock gates, and hold at the SRAMs' inputs and at
# the worst endpoints. Reads the finished builds and sign-off folders of both and rebuilds neither. Every timing
# figure is held against sign-off's own list, and the target fails where they differ.

COMPARE_DIR := build/lp/compare
COMPARE_THREADS := 4
COMPARE_TOLERANCE := 0.1
COMPARE_LP_SIGNOFF ?= $(LP_SIGNOFF_OUT)
COMPARE_COMPACT_SIGNOFF ?= $(COMPACT_SIGNOFF_OUT)
COMPARE_LP_SPEF = $(LP_FINAL)/inanga_hdn.spef
COMPARE_REPORTS = --report 3.0 $(COMPARE_COMPACT_SIGNOFF)/report.json --report 3.1 $(COMPARE_LP_SIGNOFF)/report.json
COMPARE_SRAM_PINS = u_line_buffer.u_sram_*.u_ram/clk u_line_buffer.g_sram_clock*.u_sram_gate.u_icg/ENA

COMPARE_SIGNOFF_INPUTS = $(foreach folder,$(COMPARE_COMPACT_SIGNOFF) $(COMPARE_LP_SIGNOFF),\
	$(folder)/report.json $(folder)/layout/final.odb $(folder)/liberty \
	$(addprefix $(folder)/parasitics/,SS.spef TT.spef FF.spef) \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(folder)/timing/$(mode)/$(corner)/sta.tsv)))
COMPARE_INPUTS = $(foreach stage,$(CAUSES_STAGES),$(COMPACT_FLOW)/$(lastword $(subst :, ,$(stage))).odb \
	$(LP_FLOW)/$(lastword $(subst :, ,$(stage))).odb) \
	$(COMPACT_FINAL)/inanga_hdn.def $(LP_FINAL)/inanga_hdn.def $(COMPARE_LP_SPEF) $(COMPARE_SIGNOFF_INPUTS)

# Stage tables in flow order for the census: $(call COMPARE_TABLES,LEVEL)
COMPARE_TABLES = $(foreach stage,$(CAUSES_STAGES),\
	$(firstword $(subst :, ,$(stage)))=$(COMPARE_DIR)/$(1)/$(firstword $(subst :, ,$(stage))).tsv)

# Timing on sign-off's own database and extraction, in the timer that sign-off runs. The layout tool's timer,
# given the same files, read up to 15 ps less hold slack than sign-off at 733 endpoints and 30 ps less at the
# output ports, so it times only the flow's own figures here.
# $(call COMPARE_TIMER,TREE,SCRIPT,PREFIX,ENVIRONMENT)
COMPARE_TIMER = ( cd $(1) && $(4) CAUSES_THREADS=$(COMPARE_THREADS) $(OPENROAD) -threads $(COMPARE_THREADS) -no_splash \
	-exit $(abspath lp/causes/$(2)) > $(abspath $(3)).log 2>&1 ) || { tail -5 $(abspath $(3)).log; exit 1; }

# Clock sinks and gates at one corner: $(call COMPARE_CLOCK,TREE,SIGNOFF,CORNER,PREFIX,ENVIRONMENT)
COMPARE_CLOCK = $(call COMPARE_TIMER,$(1),clock.tcl,$(4),CAUSES_DB=$(abspath $(2))/layout/final.odb \
	CAUSES_SPEF=$(abspath $(2))/parasitics/$(3).spef CAUSES_CORNER=$(3) CAUSES_LIBERTY=$(abspath $(2))/liberty \
	CAUSES_OUT=$(abspath $(4))_sinks.tsv CAUSES_GATES=$(abspath $(4))_gates.tsv $(5))

# Every endpoint at one corner and mode: $(call COMPARE_ENDPOINTS,TREE,SIGNOFF,MODE,CORNER,SDC,PREFIX,PINS)
COMPARE_ENDPOINTS = $(call COMPARE_TIMER,$(1),endpoints.tcl,$(6),CAUSES_DB=$(abspath $(2))/layout/final.odb \
	CAUSES_SPEF=$(abspath $(2))/parasitics/$(4).spef CAUSES_CORNER=$(4) CAUSES_SDC=$(abspath $(5)) \
	CAUSES_LIBERTY=$(abspath $(2))/liberty CAUSES_SLACKS=$(abspath $(6)).tsv \
	CAUSES_PINS='$(7)' CAUSES_PIN_TABLE=$(abspath $(6))_pins.tsv)

.PHONY: lp-compare
lp-compare: private THREADS = $(COMPARE_THREADS)
lp-compare:
	@missing=0; for file in $(COMPARE_INPUTS); do test -e $$file || { echo "missing $$file"; missing=1; }; done; \
		exit $$missing
	@mkdir -p $(COMPARE_DIR)/compact $(COMPARE_DIR)/lp

# Instances of every stage, and the census of cells
	@for stage in $(CAUSES_STAGES); do \
		for level in compact:$(COMPACT_FLOW) lp:$(LP_FLOW); do \
			$(call CAUSES_INSTANCES,$${level#*:}/$${stage#*:}.odb,$(COMPARE_DIR)/$${level%%:*}/$${stage%%:*}); \
		done; \
	done
	python3 -B lp/causes/cells.py $(addprefix --lef ,$(COMPACT_LEFS)) \
		--layout 3.0 $(COMPACT_FINAL)/inanga_hdn.def $(call COMPARE_TABLES,compact) \
		--layout 3.1 $(LP_FINAL)/inanga_hdn.def $(call COMPARE_TABLES,lp) $(COMPARE_REPORTS) \
		--out $(COMPARE_DIR) > $(COMPARE_DIR)/cells.log 2>&1 || { tail -5 $(COMPARE_DIR)/cells.log; exit 1; }

# Routed wire
	python3 -B lp/causes/wires.py $(addprefix --lef ,$(COMPACT_LEFS)) --sram-clocks \
		--channel $(shell sed -n 's/^set sram_channel //p' flow/settings.tcl) \
		--layout 3.0 $(COMPACT_FINAL)/inanga_hdn.def --layout 3.1 $(LP_FINAL)/inanga_hdn.def $(COMPARE_REPORTS) \
		--out $(COMPARE_DIR) > $(COMPARE_DIR)/wires.log 2>&1 || { tail -5 $(COMPARE_DIR)/wires.log; exit 1; }

# Clock arrival at every sink on sign-off's extraction at each corner, and the SRAMs' own gates at SS
	@for corner in SS TT FF; do \
		$(call COMPARE_CLOCK,$(COMPACT_TREE),$(COMPARE_COMPACT_SIGNOFF),$$corner,$(COMPARE_DIR)/compact/clock_$${corner}); \
	done
	$(call COMPARE_CLOCK,$(LP_TREE),$(COMPARE_LP_SIGNOFF),SS,$(COMPARE_DIR)/lp/clock_SS,\
		CAUSES_SRAM_GATES=$(abspath $(COMPARE_DIR))/lp/sram_gates.tsv)
	@for corner in TT FF; do \
		$(call COMPARE_CLOCK,$(LP_TREE),$(COMPARE_LP_SIGNOFF),$$corner,$(COMPARE_DIR)/lp/clock_$${corner}); \
	done
	python3 -B lp/causes/clock.py --tolerance $(COMPARE_TOLERANCE) \
		--layout 3.0 $(COMPARE_DIR)/compact/clock_SS_sinks.tsv $(COMPARE_DIR)/compact/clock_SS_gates.tsv \
		$(COMPARE_COMPACT_SIGNOFF)/timing/func/SS/sta.tsv \
		--layout 3.1 $(COMPARE_DIR)/lp/clock_SS_sinks.tsv $(COMPARE_DIR)/lp/clock_SS_gates.tsv \
		$(COMPARE_LP_SIGNOFF)/timing/func/SS/sta.tsv \
		$(foreach corner,TT FF,--corner 3.0 $(corner) $(COMPARE_DIR)/compact/clock_$(corner)_sinks.tsv \
			$(COMPARE_COMPACT_SIGNOFF)/timing/func/$(corner)/sta.tsv \
			--corner 3.1 $(corner) $(COMPARE_DIR)/lp/clock_$(corner)_sinks.tsv $(COMPARE_LP_SIGNOFF)/timing/func/$(corner)/sta.tsv) \
		$(COMPARE_REPORTS) --out $(COMPARE_DIR) > $(COMPARE_DIR)/clock.log 2>&1 || { tail -5 $(COMPARE_DIR)/clock.log; exit 1; }

# Every endpoint on sign-off's extraction: hold at FF in both modes for both releases, and the derivative's gates
# at SS and TT
	@for mode in func shift; do \
		$(call COMPARE_ENDPOINTS,$(COMPACT_TREE),$(COMPARE_COMPACT_SIGNOFF),$$mode,FF,compact/constraints/$$mode.sdc,$(COMPARE_DIR)/compact/$${mode}_FF); \
		$(call COMPARE_ENDPOINTS,$(LP_TREE),$(COMPARE_LP_SIGNOFF),$$mode,FF,lp/constraints/$$mode.sdc,$(COMPARE_DIR)/lp/$${mode}_FF); \
	done
	@for corner in SS TT; do \
		$(call COMPARE_ENDPOINTS,$(LP_TREE),$(COMPARE_LP_SIGNOFF),func,$$corner,lp/constraints/func.sdc,$(COMPARE_DIR)/lp/func_$${corner},$(COMPARE_SRAM_PINS)); \
	done

# The derivative's hold at FF on the flow's extraction: with sign-off's constraints, and as the flow times it
	$(call COMPARE_TIMER,$(LP_TREE),endpoints.tcl,$(COMPARE_DIR)/lp/flow_extraction_FF,\
		CAUSES_DB=$(abspath $(COMPARE_LP_SIGNOFF))/layout/final.odb CAUSES_SPEF=$(abspath $(COMPARE_LP_SPEF)) \
		CAUSES_CORNER=FF CAUSES_LIBERTY=$(abspath $(COMPARE_LP_SIGNOFF))/liberty \
		CAUSES_SLACKS=$(abspath $(COMPARE_DIR))/lp/flow_extraction_FF.tsv)
	$(call CAUSES_RUN,$(LP_TREE),endpoints.tcl,$(COMPARE_DIR)/lp/flow_own_FF,CAUSES_FLOW=1 \
		CAUSES_DB=$(abspath $(LP_FLOW))/9_final.odb CAUSES_SPEF=$(abspath $(COMPARE_LP_SPEF)) CAUSES_CORNER=FF \
		CAUSES_SLACKS=$(abspath $(COMPARE_DIR))/lp/flow_own_FF.tsv)
	python3 -B lp/causes/endpoints.py --tolerance $(COMPARE_TOLERANCE) \
		--signoff 3.0 $(COMPARE_COMPACT_SIGNOFF) --signoff 3.1 $(COMPARE_LP_SIGNOFF) \
		$(foreach mode,func shift,--slacks 3.0 $(mode) FF $(COMPARE_DIR)/compact/$(mode)_FF.tsv \
			--slacks 3.1 $(mode) FF $(COMPARE_DIR)/lp/$(mode)_FF.tsv) \
		$(foreach corner,SS TT,--slacks 3.1 func $(corner) $(COMPARE_DIR)/lp/func_$(corner).tsv \
			--pins 3.1 $(corner) $(COMPARE_DIR)/lp/func_$(corner)_pins.tsv) \
		--gates 3.1 $(COMPARE_DIR)/lp/sram_gates.tsv \
		--flow 3.1 $(COMPARE_DIR)/lp/flow_extraction_FF.tsv $(COMPARE_DIR)/lp/flow_own_FF.tsv \
		--out $(COMPARE_DIR) > $(COMPARE_DIR)/endpoints.log 2>&1 || { tail -5 $(COMPARE_DIR)/endpoints.log; exit 1; }
	@for table in cells_signoff wire_signoff clock_signoff endpoints_signoff; do \
		column -t -s '	' $(COMPARE_DIR)/$$table.tsv | cut -c1-150; echo; \
	done
