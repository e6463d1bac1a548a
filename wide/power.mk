# Power of the wide-memory derivative on both runs, against release 3.1

WIDE_SENSOR_OUT ?= build/power_wide_sensor

.PHONY: wide-sensor-power wide-power-targets test-wide-power-targets

# Sign-off's power check alone on the derivative's layout, with the bench paced at the sensor's rate
wide-sensor-power: wide-src
	@mkdir -p $(WIDE_DIR)
	$(SIGNOFF) run -j $(THREADS) signoff/inanga_hdn_wide.toml --only power -D workload="test=workload +sensor_rate" \
		--out $(WIDE_SENSOR_OUT) > $(WIDE_DIR)/power_wide_sensor.log 2>&1
	@grep -q '^PASS  power' $(WIDE_DIR)/power_wide_sensor.log || { tail -5 $(WIDE_DIR)/power_wide_sensor.log; exit 1; }
	@grep -h '^figures' $(WIDE_DIR)/power_wide_sensor.log

# Power tables of release 3.1 and of the derivative on both runs, each SRAM's enabled cycles from the activity,
# and the ceilings. The sustained run's power comes from each level's whole sign-off, so these folders can name
# any sign-off output of the two levels (WIDE_POWER_SUSTAINED=build/signoff_wide2 for run ws2).
WIDE_POWER_BASE ?= $(LP_SIGNOFF_OUT)
WIDE_POWER_SUSTAINED ?= build/signoff_wide
WIDE_POWER_BASE_SENSOR ?= $(LP_SENSOR_OUT)
WIDE_POWER_SENSOR ?= $(WIDE_SENSOR_OUT)
WIDE_POWER_LIBS = --base-lib $(ASAP7_PLATFORM)/lib/NLDM/fakeram7_2048x39.lib --lib $(ASAP7_PLATFORM)/lib/NLDM/fakeram7_256x256.lib
WIDE_POWER_OUT = $(WIDE_CHECKS)/power$(WIDE_POWER_SUFFIX)

wide-power-targets:
	@mkdir -p $(WIDE_POWER_OUT)
	python3 wide/sram_edges.py release_3.1=$(WIDE_POWER_BASE) release_4.0=$(WIDE_POWER_SUSTAINED) \
		release_3.1=$(WIDE_POWER_BASE_SENSOR) release_4.0=$(WIDE_POWER_SENSOR) --out $(WIDE_POWER_OUT)/sram_edges.tsv
	python3 lp/power_tables.py release_3.1=$(WIDE_POWER_BASE) release_4.0=$(WIDE_POWER_SUSTAINED) \
		--tsv $(WIDE_POWER_OUT)/power_sustained.tsv > $(WIDE_POWER_OUT)/power_sustained.rst
	python3 lp/power_tables.py release_3.1=$(WIDE_POWER_BASE_SENSOR) release_4.0=$(WIDE_POWER_SENSOR) \
		--tsv $(WIDE_POWER_OUT)/power_sensor.tsv > $(WIDE_POWER_OUT)/power_sensor.rst
	python3 wide/power_targets.py --sustained $(WIDE_POWER_OUT)/power_sustained.tsv \
		--sensor $(WIDE_POWER_OUT)/power_sensor.tsv --edges $(WIDE_POWER_OUT)/sram_edges.tsv $(WIDE_POWER_LIBS) \
		release_3.1 release_4.0 > $(WIDE_POWER_OUT)/targets.txt; status=$$?; cat $(WIDE_POWER_OUT)/targets.txt; exit $$status

# The ceilings must fail with the two levels' folders taken the other way round
test-wide-power-targets:
	@mkdir -p $(WIDE_CHECKS)
	@if $(MAKE) --no-print-directory wide-power-targets WIDE_POWER_SUFFIX=_swapped \
		WIDE_POWER_BASE=$(WIDE_POWER_SUSTAINED) WIDE_POWER_SUSTAINED=$(WIDE_POWER_BASE) \
		WIDE_POWER_BASE_SENSOR=$(WIDE_POWER_SENSOR) WIDE_POWER_SENSOR=$(WIDE_POWER_BASE_SENSOR) \
		> $(WIDE_CHECKS)/bad_power_targets.log 2>&1; then \
		echo "the power targets passed with the levels swapped"; exit 1; \
	elif grep -q '^POWER TARGETS FAIL$$' $(WIDE_CHECKS)/bad_power_targets.log \
		&& [ $$(grep -c '^FAIL .* run: .* at most' $(WIDE_CHECKS)/bad_power_targets.log) -eq 2 ]; then \
		grep -h '^FAIL' $(WIDE_CHECKS)/bad_power_targets.log; echo "the power targets failed the swapped levels, as they must"; \
	else \
		tail -3 $(WIDE_CHECKS)/bad_power_targets.log; echo "the power targets failed for another reason"; exit 1; \
	fi

# The edge count must fail on a copy of the sustained run's activity in which SRAM 3 is clocked twice as often
WIDE_EDGES_TEST := $(WIDE_CHECKS)/sram_edges_test
.PHONY: test-wide-sram-edges
test-wide-sram-edges:
	@rm -rf $(WIDE_EDGES_TEST) && mkdir -p $(WIDE_EDGES_TEST)/activity
	@cp $(WIDE_POWER_SUSTAINED)/report.json $(WIDE_EDGES_TEST)/
	@awk '/u_line_buffer\.u_sram_3\.u_ram\.clk\)/ { sub(/\{[^ ]+/, "{" 2 * substr($$3, 2)) } { print }' \
		$(WIDE_POWER_SUSTAINED)/activity/activity.tcl > $(WIDE_EDGES_TEST)/activity/activity.tcl
	@if python3 wide/sram_edges.py spoiled=$(WIDE_EDGES_TEST) --out $(WIDE_EDGES_TEST)/edges.tsv \
		> $(WIDE_EDGES_TEST)/edges.log 2>&1; then \
		echo "the edge count passed an SRAM clocked outside its enabled cycles"; exit 1; \
	elif grep -q '^SRAM EDGES FAIL: 1 SRAMs clocked' $(WIDE_EDGES_TEST)/edges.log; then \
		grep -h '^FAIL' $(WIDE_EDGES_TEST)/edges.log; echo "the edge count failed the spoiled activity, as it must"; \
	else \
		tail -3 $(WIDE_EDGES_TEST)/edges.log; echo "the edge count failed for another reason"; exit 1; \
	fi
