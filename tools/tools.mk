# Tool commands of the implementation flow. Everything that names a tool or its options stands here.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# SRAM macro whose views synthesis, equivalence and the GDS merge read
SRAM_MACRO ?= fakeram7_2048x39

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,LVT SLVT,\
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIBS)/$(SRAM_MACRO).lib

comma := ,

# Synthesis
SYNTH_CMD = $(GATESYN) tools/synth.tcl $(FLOW_DIR)/sources.f constraints/func.sdc $(FLOW_DIR)/synth $(THREADS) $(SRAM_MACRO) \
	> $(FLOW_DIR)/synth/gatesyn.log 2>&1

# Layout stages: one script each, run to its end
PNR_CMD = $(LAYPNR) -threads $(THREADS) -no_splash -exit
STAGE_CMD = $(PNR_CMD) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }

# Flow checks on the global placement and the placed-design check
FLOW_CHECK = $(PNR_CMD) scripts/check_flow.tcl
FLOW_CHECK_CMD = $(FLOW_CHECK) > $(FLOW_DIR)/check_flow.log 2>&1 && tail -1 $(FLOW_DIR)/check_flow.log \
	|| { grep -h '^FAIL\|^Error' $(FLOW_DIR)/check_flow.log; tail -1 $(FLOW_DIR)/check_flow.log; exit 1; }
SPOIL_CMD = $(PNR_CMD) scripts/spoil_layout.tcl > $(FLOW_DIR)/spoil.log 2>&1
FLOORPLAN_CHECK_CMD = CHECK_DEF=$(1) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL, in the real build folder because the checker refuses links.
# Scan outputs are taken off both sides and scan_en is held at 0. Where the reference has x (reads past the end
# of an array, undriven nets, full or parallel case), the netlist may take any value there.
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQ_REF_CMD = $(GATESYN) ref --top inanga_hdn $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v -f $(FLOW_DIR)/sources.f
EQ_NETLIST = $(FLOW_DIR)/5_place.v
EQ_NETLIST_CMD = python3 tools/hooks/drop_ports.py $(EQ_NETLIST) scan_out > $(EQ_DIR)/net/net.v \
	&& cp -r $(FLOW_DIR)/synth/stages $(EQ_DIR)/stages
EQ_JOB_CMD = { \
	echo "input_paths:"; \
	echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	echo "verilog_design1_top: 'inanga_hdn'"; \
	echo "verilog_design2_top: 'inanga_hdn'"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	echo "mode: replace"; \
	echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/ref/findings.txt && echo dont_care || echo free)"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk']"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: 3600"; \
	echo "report_json: report.json"; \
	} > $(EQ_DIR)/job.yaml
EQ_CMD = cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status

# Sign-off, constraints and taps only, on the placed DEF
EARLY_CMD = $(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn.toml --early $(FLOW_DIR)/5_place.def

# Clock check behind the tree, on the database and SPEF named by its arguments (no SPEF: placement estimates)
CLOCK_CHECK_CMD = CHECK_DB=$(1) $(if $(2),CHECK_SPEF=$(2)) $(PNR_CMD) scripts/check_clock.tcl
SPOIL_CLOCK_CMD = $(PNR_CMD) scripts/spoil_clock.tcl > $(FLOW_DIR)/spoil_clock.log 2>&1

# Timing view of the routed block at one corner, each in a session of its own
VIEW_CMD = VIEW_CORNER=$(1) $(PNR_CMD) flow/views.tcl > $(FLOW_DIR)/views_$(1).log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/views_$(1).log; exit 1; }

# GDS merge in KLayout, with the platform's technology file and layer map
PYTHON_EXE ?= python3
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_CMD = $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final/inanga_hdn.def $(FLOW_DIR)/final/inanga_hdn.gds \
	$(ASAP7_PLATFORM)/KLayout/asap7.lyt $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/$(SRAM_MACRO).lef \
	$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	> $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# Picture of the routed block
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Whole sign-off, into the folder named by its argument
SIGNOFF_CMD = $(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn.toml --out $(1)

# Four-state simulation from power-up through reset, a short stream and scan shifts; exits 1 on an unknown or
# changed output or a failed assertion. FOURSTATE_ARGS adds plusargs.
FOURSTATE_CMD = mkdir -p build/verif/fourstate && poppy sim --top hdn_fourstate_tb --seed 1 --timescale 1ns/1ps \
	--threads 1 --build-threads 1 --cache build/verif/fourstate/cache tests/fourstate_cells.sv $(SOURCES) \
	tests/fourstate_tb.sv $(FOURSTATE_ARGS) > build/verif/fourstate/run.log 2>&1; status=$$?; \
	grep -h '^four-state run\|FOURSTATE' build/verif/fourstate/run.log; exit $$status
