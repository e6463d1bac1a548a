# Tool commands of ECO 3

# The metal-only stage on the 1.2 database
ECO3_LAYOUT_CMD = $(PNR_CMD) eco3/layout.tcl > $(ECO3_FLOW)/layout.log 2>&1 || { tail -20 $(ECO3_FLOW)/layout.log; exit 1; }

# The 1.0 view scripts, run from the ECO 3 copy of the stage scripts
ECO3_VIEW_CMD = VIEW_CORNER=$(1) $(PNR_CMD) $(ECO3_TREE)/flow/views.tcl > $(ECO3_FLOW)/views_$(1).log 2>&1 \
	|| { tail -20 $(ECO3_FLOW)/views_$(1).log; exit 1; }
ECO3_VIEW_SDC_CMD = VIEW_MODE=$(1) VIEW_SDC=$(2) VIEW_THREADS=$(THREADS) $(PNR_CMD) $(ECO3_TREE)/flow/views_sdc.tcl \
	> $(ECO3_FLOW)/views_sdc_$(1).log 2>&1 || { tail -20 $(ECO3_FLOW)/views_sdc_$(1).log; exit 1; }
ECO3_PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(ECO3_TREE)/flow/picture.tcl > $(ECO3_FLOW)/picture.log 2>&1

# Working folder of the 1.3 netlist's proof, beside the ECO 3 flow
ECO3_EQ_DIR = $(realpath $(ECO3_FLOW))/eqcheck
