# Tool commands of ECO 2

# The spare stage on the 1.1 database
ECO2_LAYOUT_CMD = $(PNR_CMD) eco2/layout.tcl > $(ECO2_FLOW)/layout.log 2>&1 || { tail -20 $(ECO2_FLOW)/layout.log; exit 1; }

# The 1.0 view scripts, run from the ECO 2 copy of the stage scripts
ECO2_VIEW_CMD = VIEW_CORNER=$(1) $(PNR_CMD) $(ECO2_TREE)/flow/views.tcl > $(ECO2_FLOW)/views_$(1).log 2>&1 \
	|| { tail -20 $(ECO2_FLOW)/views_$(1).log; exit 1; }
ECO2_VIEW_SDC_CMD = VIEW_MODE=$(1) VIEW_SDC=$(2) VIEW_THREADS=$(THREADS) $(PNR_CMD) $(ECO2_TREE)/flow/views_sdc.tcl \
	> $(ECO2_FLOW)/views_sdc_$(1).log 2>&1 || { tail -20 $(ECO2_FLOW)/views_sdc_$(1).log; exit 1; }
ECO2_PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(ECO2_TREE)/flow/picture.tcl > $(ECO2_FLOW)/picture.log 2>&1

# Working folder of the 1.2 netlist's proof, beside the ECO 2 flow
ECO2_EQ_DIR = $(realpath $(ECO2_FLOW))/eqcheck
