# Simulator commands of the low-power derivative's own checks

# The locked bench with the level's patch, on the RTL files given, with the SRAM checks bound into the line
# buffer. The four-state cell models stand in for the clock gate and the SRAM.
# $(call LP_CLOCK_SIM_CMD,RTL FILES,PLUSARGS,LOG,CACHE FOLDER)
LP_CLOCK_SIM_CMD = poppy sim --top inanga_hdn_tb --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 4 \
	--cache $(4) tests/fourstate_cells.sv $(1) $(LP_BENCH_FILES) $(LP_CLOCK_CHECK_FILES) $(2) > $(3) 2>&1
