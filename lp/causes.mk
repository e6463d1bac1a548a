# Causes of release 3.0's growth against release 1.3: placed cells by kind, stage and unit, routed wire by net
# class, clock arrival by group of sinks, and the worst paths at placement. Reads the finished builds of both
# and rebuilds neither. Release 1.3's stage databases are those of the 1.0 flow, on whose routed block ECO 1
# to ECO 3 were made.

CAUSES_DIR := build/lp/causes
CAUSES_THREADS := 4
CAUSES_STAGES := synth:1_synth floorplan:2_floorplan pdn:3_pdn global_place:4_global_place place:5_place \
	cts:6_cts global_route:7_global_route detail_route:8_detail_route eco:8_eco finish:9_final
CAUSES_ECOS := eco1:$(ECO_FLOW) eco2:$(ECO2_FLOW) eco3:$(ECO3_FLOW)

# Sign-off's own extraction, so that the clock arrivals are those of its clock check
CAUSES_COMPACT_SIGNOFF ?= $(COMPACT_SIGNOFF_OUT)
CAUSES_ECO3_SIGNOFF ?= $(ECO3_SIGNOFF_OUT)
CAUSES_COMPACT_SPEF ?= $(CAUSES_COMPACT_SIGNOFF)/parasitics/SS.spef
CAUSES_ECO3_SPEF ?= $(CAUSES_ECO3_SIGNOFF)/parasitics/SS.spef
CAUSES_COMPACT_FACTS = $(CAUSES_COMPACT_SIGNOFF)/timing/func/SS/sta.tsv
CAUSES_ECO3_FACTS = $(CAUSES_ECO3_SIGNOFF)/timing/func/SS/sta.tsv

CAUSES_INPUTS = $(foreach stage,$(CAUSES_STAGES),$(COMPACT_FLOW)/$(lastword $(subst :, ,$(stage))).odb \
	$(FLOW_DIR)/$(lastword $(subst :, ,$(stage))).odb) \
	$(ECO_FLOW)/9_final.odb $(ECO2_FLOW)/9_final.odb $(ECO3_FLOW)/9_final.odb \
	$(COMPACT_FINAL)/inanga_hdn.def $(ECO3_FLOW)/final/inanga_hdn.def \
	$(CAUSES_COMPACT_SPEF) $(CAUSES_ECO3_SPEF) $(CAUSES_COMPACT_FACTS) $(CAUSES_ECO3_FACTS)

# Instance table of one database: $(call CAUSES_INSTANCES,DATABASE,PREFIX) writes PREFIX.tsv and PREFIX.log
CAUSES_INSTANCES = CAUSES_DB=$(1) CAUSES_OUT=$(2).tsv $(PNR_CMD) lp/causes/instances.tcl > $(2).log 2>&1 \
	|| { tail -5 $(2).log; exit 1; }

# Stage tables in flow order for the census: $(call CAUSES_TABLES,STAGES,LEVEL)
CAUSES_TABLES = $(foreach stage,$(1),$(firstword $(subst :, ,$(stage)))=$(CAUSES_DIR)/$(2)/$(firstword $(subst :, ,$(stage))).tsv)

# One layout script on a database in a level's tree; its log is PREFIX.log
# $(call CAUSES_RUN,TREE,SCRIPT,PREFIX,ENVIRONMENT)
CAUSES_RUN = cd $(1) && $(4) CAUSES_THREADS=$(CAUSES_THREADS) $(PNR_CMD) $(abspath lp/causes/$(2)) \
	> $(abspath $(3)).log 2>&1 || { tail -5 $(abspath $(3)).log; exit 1; }
CAUSES_PATHS = $(call CAUSES_RUN,$(1),paths.tcl,$(3),CAUSES_DB=$(abspath $(2)) CAUSES_PATHS=$(abspath $(3)).tsv \
	CAUSES_STAGES=$(abspath $(3))_stages.tsv CAUSES_SPREAD=$(abspath $(3))_spread.tsv)
CAUSES_CLOCK = $(call CAUSES_RUN,$(1),clock.tcl,$(4),CAUSES_DB=$(abspath $(2)) CAUSES_SPEF=$(abspath $(3)) \
	CAUSES_OUT=$(abspath $(4))_sinks.tsv CAUSES_GATES=$(abspath $(4))_gates.tsv)

.PHONY: lp-causes
lp-causes: private THREADS = $(CAUSES_THREADS)
lp-causes:
	@missing=0; for file in $(CAUSES_INPUTS); do test -f $$file || { echo "missing $$file"; missing=1; }; done; \
		exit $$missing
	@mkdir -p $(CAUSES_DIR)/compact $(CAUSES_DIR)/eco3

# Instances of every stage, and the census of cells
	@for stage in $(CAUSES_STAGES); do \
		for level in compact:$(COMPACT_FLOW) eco3:$(FLOW_DIR); do \
			$(call CAUSES_INSTANCES,$${level#*:}/$${stage#*:}.odb,$(CAUSES_DIR)/$${level%%:*}/$${stage%%:*}); \
		done; \
	done
	@for eco in $(CAUSES_ECOS); do \
		$(call CAUSES_INSTANCES,$${eco#*:}/9_final.odb,$(CAUSES_DIR)/eco3/$${eco%%:*}); \
	done
	python3 -B lp/causes/cells.py $(addprefix --lef ,$(COMPACT_LEFS)) \
		--layout 1.3 $(ECO3_FLOW)/final/inanga_hdn.def $(call CAUSES_TABLES,$(CAUSES_STAGES) $(CAUSES_ECOS),eco3) \
		--layout 3.0 $(COMPACT_FINAL)/inanga_hdn.def $(call CAUSES_TABLES,$(CAUSES_STAGES),compact) \
		--out $(CAUSES_DIR) > $(CAUSES_DIR)/cells.log 2>&1 || { tail -5 $(CAUSES_DIR)/cells.log; exit 1; }

# Routed wire
	python3 -B lp/causes/wires.py $(addprefix --lef ,$(COMPACT_LEFS)) \
		--channel $(shell sed -n 's/^set sram_channel //p' flow/settings.tcl) \
		--layout 1.3 $(ECO3_FLOW)/final/inanga_hdn.def --layout 3.0 $(COMPACT_FINAL)/inanga_hdn.def \
		--out $(CAUSES_DIR) > $(CAUSES_DIR)/wires.log 2>&1 || { tail -5 $(CAUSES_DIR)/wires.log; exit 1; }

# Worst paths after global placement and placement
	$(call CAUSES_PATHS,.,$(FLOW_DIR)/4_global_place.odb,$(CAUSES_DIR)/eco3/paths_global_place)
	$(call CAUSES_PATHS,.,$(FLOW_DIR)/5_place.odb,$(CAUSES_DIR)/eco3/paths_place)
	$(call CAUSES_PATHS,$(COMPACT_TREE),$(COMPACT_FLOW)/4_global_place.odb,\
		$(CAUSES_DIR)/compact/paths_global_place)
	$(call CAUSES_PATHS,$(COMPACT_TREE),$(COMPACT_FLOW)/5_place.odb,$(CAUSES_DIR)/compact/paths_place)
	python3 -B lp/causes/paths.py \
		--layout 1.3 global_place=$(CAUSES_DIR)/eco3/paths_global_place place=$(CAUSES_DIR)/eco3/paths_place \
		--layout 3.0 global_place=$(CAUSES_DIR)/compact/paths_global_place place=$(CAUSES_DIR)/compact/paths_place \
		--out $(CAUSES_DIR) > $(CAUSES_DIR)/paths.log 2>&1 || { tail -5 $(CAUSES_DIR)/paths.log; exit 1; }

# Clock arrival at every sink, each level timed in its own tree
	$(call CAUSES_CLOCK,.,$(ECO3_FLOW)/9_final.odb,$(CAUSES_ECO3_SPEF),$(CAUSES_DIR)/eco3/clock)
	$(call CAUSES_CLOCK,$(COMPACT_TREE),$(COMPACT_FLOW)/9_final.odb,$(CAUSES_COMPACT_SPEF),$(CAUSES_DIR)/compact/clock)
	python3 -B lp/causes/clock.py \
		--layout 1.3 $(CAUSES_DIR)/eco3/clock_sinks.tsv $(CAUSES_DIR)/eco3/clock_gates.tsv $(CAUSES_ECO3_FACTS) \
		--layout 3.0 $(CAUSES_DIR)/compact/clock_sinks.tsv $(CAUSES_DIR)/compact/clock_gates.tsv $(CAUSES_COMPACT_FACTS) \
		--out $(CAUSES_DIR) > $(CAUSES_DIR)/clock.log 2>&1 || { tail -5 $(CAUSES_DIR)/clock.log; exit 1; }
	@cat $(CAUSES_DIR)/cells_by_kind.tsv $(CAUSES_DIR)/wire_by_class.tsv $(CAUSES_DIR)/clock_summary.tsv \
		| column -t -s '	' | cut -c1-120
