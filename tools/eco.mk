# Tool commands of ECO 1

# The ECO stage on the released database
ECO_LAYOUT_CMD = $(PNR_CMD) eco/layout.tcl > $(ECO_FLOW)/layout.log 2>&1 || { tail -20 $(ECO_FLOW)/layout.log; exit 1; }
