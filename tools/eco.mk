# Tool commands of ECO 1

# The ECO stage on the released database
ECO_LAYOUT_CMD = $(PNR_CMD) eco/layout.tcl > $(ECO_FLOW)/layout.log 2>&1 || { tail -20 $(ECO_FLOW)/layout.log; exit 1; }

# The 1.0 view scripts, run from the ECO's copy of the stage scripts, whose build folder is the ECO's
ECO_VIEW_CMD = VIEW_CORNER=$(1) $(PNR_CMD) $(ECO_TREE)/flow/views.tcl > $(ECO_FLOW)/views_$(1).log 2>&1 \
	|| { tail -20 $(ECO_FLOW)/views_$(1).log; exit 1; }
ECO_VIEW_SDC_CMD = VIEW_MODE=$(1) VIEW_SDC=$(2) VIEW_THREADS=$(THREADS) $(PNR_CMD) $(ECO_TREE)/flow/views_sdc.tcl \
	> $(ECO_FLOW)/views_sdc_$(1).log 2>&1 || { tail -20 $(ECO_FLOW)/views_sdc_$(1).log; exit 1; }
