# Power tables of sign-off power folders: totals by group, power by unit, and each SRAM's macro, clock gate and
# clock chain, with the saving that counted idle clock edges predict when POWER_EDGES is given. For example:
# make lp-power-tables POWER_FOLDERS='rel30=build/signoff_compact lp=build/signoff_lp' POWER_EDGES=edges.tsv

POWER_FOLDERS ?= $(LP_SIGNOFF_OUT)
POWER_EDGES ?=
POWER_TSV ?= $(LP_CHECKS)/power_tables.tsv

.PHONY: lp-power-tables test-lp-power-tables
lp-power-tables:
	@mkdir -p $(dir $(POWER_TSV))
	python3 lp/power_tables.py $(POWER_FOLDERS) $(if $(POWER_EDGES),--edges $(POWER_EDGES)) --tsv $(POWER_TSV)

# The tables must come from a copy of a real power folder, and must fail on the same copy with instances.tsv
# cut inside a line and cut at a line end. The second cut parses line by line, so only the comparison with the
# report's internal, switching and leakage power can catch it.
POWER_TEST_FOLDER ?= $(COMPACT_SIGNOFF_OUT)
POWER_TEST_DIR ?= $(LP_CHECKS)/power_tables_test
test-lp-power-tables:
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)
	@for case in intact cut_line cut_row; do \
		mkdir -p $(POWER_TEST_DIR)/$$case/power \
		&& cp $(POWER_TEST_FOLDER)/report.json $(POWER_TEST_DIR)/$$case/ \
		&& cp $(POWER_TEST_FOLDER)/power/power.log $(POWER_TEST_DIR)/$$case/power/ || exit 1; \
	done
	@cp $(POWER_TEST_FOLDER)/power/instances.tsv $(POWER_TEST_DIR)/intact/power/
	@head -c 4000000 $(POWER_TEST_FOLDER)/power/instances.tsv > $(POWER_TEST_DIR)/cut_line/power/instances.tsv
	@head -n 95000 $(POWER_TEST_FOLDER)/power/instances.tsv > $(POWER_TEST_DIR)/cut_row/power/instances.tsv
	@python3 lp/power_tables.py $(POWER_TEST_DIR)/intact > $(POWER_TEST_DIR)/intact.log 2>&1 \
		|| { tail -3 $(POWER_TEST_DIR)/intact.log; echo "the power tables failed on an intact copy"; exit 1; }
	@echo "the power tables read the intact copy"
	@for case in cut_line cut_row; do \
		if python3 lp/power_tables.py $(POWER_TEST_DIR)/$$case > $(POWER_TEST_DIR)/$$case.log 2>&1; then \
			echo "the power tables passed a truncated instances.tsv ($$case)"; exit 1; \
		fi; \
		grep -h '^power tables:' $(POWER_TEST_DIR)/$$case.log || { tail -3 $(POWER_TEST_DIR)/$$case.log; exit 1; }; \
		echo "the power tables failed $$case, as they must"; \
	done
