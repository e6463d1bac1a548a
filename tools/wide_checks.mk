# Simulator commands of the wide-memory derivative's own checks

# The line buffer's unit bench on the files given, one run with the plusargs given
# $(call WIDE_UNIT_SIM_CMD,FILES,PLUSARGS,LOG,CACHE FOLDER)
WIDE_UNIT_SIM_CMD = poppy sim --top hdn_wide_unit_tb --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 2 \
	--cache $(4) $(1) $(2) < /dev/null > $(3) 2>&1

# The locked bench with the level's patch, on the files given, with the line buffer's assertions bound in
# $(call WIDE_ASSERT_SIM_CMD,FILES,PLUSARGS,LOG,CACHE FOLDER)
WIDE_ASSERT_SIM_CMD = poppy sim --top inanga_hdn_tb --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 2 \
	--cache $(4) $(1) $(2) < /dev/null > $(3) 2>&1
