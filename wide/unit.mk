# The line buffer's unit testbench, and the assertions bound into the locked bench, of the wide-memory derivative

include tools/wide_checks.mk

.PHONY: wide-unit-bench test-wide-unit-bench wide-assertions test-wide-assertions

# Cell models of the clock gates and the 256 x 256 SRAM, and the line buffer's assertions
WIDE_CELLS := tests/fourstate_cells.sv wide/tb/fakeram7_256x256.sv
WIDE_CHECK_FILES := wide/tb/hdn_wide_checks.sv wide/tb/hdn_wide_checks_bind.sv

# Unit bench: the block as harness, the reference model alongside, and the assertions bound in as well
WIDE_UNIT_DIR := $(WIDE_DIR)/unit
WIDE_UNIT_TB = $(WIDE_SRC)/tb/hdn_model_pkg.sv wide/unit/hdn_wide_unit_tb.sv $(WIDE_CHECK_FILES)
WIDE_UNIT_RUNS := wide/unit/runs.txt
WIDE_UNIT_JUDGE = python3 wide/unit/judge.py --runs $(WIDE_UNIT_RUNS) --logs $(1)

# $(call wide_unit_runs,RTL FILES,FOLDER): every run of the list, its log and exit status in FOLDER
define wide_unit_runs
	grep -v '^#' $(WIDE_UNIT_RUNS) | grep . | while read -r name plusargs; do \
		$(call WIDE_UNIT_SIM_CMD,$(WIDE_CELLS) $(1) $(WIDE_UNIT_TB),+run=$$name $$plusargs,$(2)/$$name.log,$(2)/cache); \
		echo "$$name $$?" >> $(2)/status.txt; \
	done
endef

wide-unit-bench: wide-src
	@rm -rf $(WIDE_UNIT_DIR) && mkdir -p $(WIDE_UNIT_DIR)
	@$(call wide_unit_runs,$(WIDE_SOURCES),$(WIDE_UNIT_DIR))
	@$(call WIDE_UNIT_JUDGE,$(WIDE_UNIT_DIR))

# Locked bench: its twelve runs and the workload at the sensor's rate of the low-power derivative's patch, each
# named as sign-off names it and run with the first clock's period, as sign-off adds it
WIDE_ASSERT_DIR := $(WIDE_DIR)/assertions
WIDE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("wide/design.json"))["bench"]["files"]))')
WIDE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("wide/design.json"))["clocks"][0]["period_ns"])')
WIDE_ASSERT_RUN_NAMES = python3 -c 'import json; \
	runs = json.load(open("wide/design.json"))["bench"]["plusargs"] + ["+test=workload +sensor_rate"]; \
	print("\n".join(run.lstrip("+").replace(" +", ",") for run in runs))'
WIDE_ASSERT_JUDGE = python3 wide/tb/judge.py --runs $(1)/runs.txt --logs $(1)

# $(call wide_assert_runs,RTL FILES,FOLDER): every run named in FOLDER/runs.txt, its log and exit status in FOLDER
define wide_assert_runs
	while read -r name; do \
		args="+$$(echo $$name | sed 's/,/ +/g') +period_ns=$(WIDE_PERIOD_NS)"; \
		$(call WIDE_ASSERT_SIM_CMD,$(WIDE_CELLS) $(1) $(WIDE_BENCH_FILES) $(WIDE_CHECK_FILES),$$args,$(2)/$$name.log,$(2)/cache); \
		echo "$$name $$?" >> $(2)/status.txt; \
	done < $(2)/runs.txt
endef

wide-assertions: wide-src
	@rm -rf $(WIDE_ASSERT_DIR) && mkdir -p $(WIDE_ASSERT_DIR)
	@$(WIDE_ASSERT_RUN_NAMES) > $(WIDE_ASSERT_DIR)/runs.txt
	@$(call wide_assert_runs,$(WIDE_SOURCES),$(WIDE_ASSERT_DIR))
	@$(call WIDE_ASSERT_JUDGE,$(WIDE_ASSERT_DIR))

# Bad copies of the derivative's RTL, made in the build folder. Each names the file it changes, the sed script
# and a message that its failing runs must print.
#   fetch_row     a header fetch also loads its SRAM's row register (design review W2)
#   stage7        the write register is fed from the raw delay line's seventh stage (design review W1)
#   base_replaced the base of line l is also written over line l - 2's when line l begins, while windows still
#                 read line l - 2 (the failure of design review W3)
#   fetch_step    the header fetches go one column too far
#   small_ring    each SRAM's ring has 46 places, one less than the writes between a top left tap's write and its
#                 last read at W = 183
#   restart_cut   the payload select and lane zeroing of a packet are timed by the schedule counter, which a restart
#                 header that cuts the packet at bin word 1 takes over before the packet's cycle 9
#   gate_open     SRAM 4's clock gate is always open
#   fetch_read    every fetch also runs in the tap read cycles, so an SRAM has two roles in one cycle
#   late_row      row 4 is written in cycle 37
#   spare_slots   bit 1 of the gathered row's count is inverted whenever it holds, so row 4's spare slots 5 and 6
#                 are not cleared (mutant 91 of sign-off's draw, which no run at the ports can see)
WIDE_BAD_FILE_fetch_row := hdn_wide_line_buffer.sv
WIDE_BAD_fetch_row := s/row_load_q <= read_q;/row_load_q <= read_q | fetch_q;/
WIDE_BAD_FILE_stage7 := inanga_hdn.sv
WIDE_BAD_stage7 := s/\.stage2_payload *(raw_stage\[2\]\[35:0\])/.stage2_payload (raw_stage[7][35:0])/
WIDE_BAD_FILE_base_replaced := hdn_wide_line_buffer.sv
WIDE_BAD_base_replaced := s/(new_line \& (new_record == 2'(record)))/(new_line \& ((new_record == 2'(record)) | (new_record + 2'd2 == 2'(record))))/
WIDE_BAD_FILE_fetch_step := hdn_wide_line_buffer.sv
WIDE_BAD_fetch_step := s/(9'(line_column) + 9'd1) >> 3/(9'(line_column) + 9'd2) >> 3/
WIDE_BAD_FILE_small_ring := hdn_wide_line_buffer.sv
WIDE_BAD_small_ring := s/LAST_PLACE = 6'd50;/LAST_PLACE = 6'd45;/
WIDE_BAD_FILE_restart_cut := hdn_wide_line_buffer.sv
WIDE_BAD_restart_cut := s/taken_start_q\[9\]/(cycle_q == 6'd9)/g
WIDE_BAD_FILE_gate_open := hdn_wide_line_buffer.sv
WIDE_BAD_gate_open := s/\.enable *(enable_q\[sram\])/.enable (enable_q[sram] | (sram == 4))/
WIDE_BAD_FILE_fetch_read := hdn_wide_line_buffer.sv
WIDE_BAD_fetch_read := s/fetch_access\[sram\] = live \& fetch_next/fetch_access[sram] = live \& (fetch_next | read_next)/
WIDE_BAD_FILE_late_row := hdn_wide_line_buffer.sv
WIDE_BAD_late_row := s/6'd36: begin/6'd37: begin/
WIDE_BAD_FILE_spare_slots := hdn_wide_line_buffer.sv
WIDE_BAD_spare_slots := s/gather_row_q <= gather_row_q + 3'd1;/gather_row_q <= gather_row_q + 3'd1; end else begin gather_row_q <= gather_row_q ^ 3'b010;/

# $(call wide_bad_copy,NAME,FOLDER): the derivative's RTL in FOLDER/NAME/rtl with the bad copy's change, which
# must change its file
define wide_bad_copy
	rm -rf $(2)/$(1) && mkdir -p $(2)/$(1) && cp -r $(WIDE_SRC)/rtl $(2)/$(1)/rtl \
		&& sed -i "$(WIDE_BAD_$(1))" $(2)/$(1)/rtl/$(WIDE_BAD_FILE_$(1)) \
		&& if cmp -s $(WIDE_SRC)/rtl/$(WIDE_BAD_FILE_$(1)) $(2)/$(1)/rtl/$(WIDE_BAD_FILE_$(1)); then \
			echo "the $(1) copy changes nothing"; exit 1; fi
endef

WIDE_UNIT_TEST := $(WIDE_DIR)/unit_test
WIDE_UNIT_BAD := fetch_row stage7 base_replaced fetch_step small_ring restart_cut
WIDE_UNIT_SAYS_fetch_row := MISMATCH operand
WIDE_UNIT_SAYS_stage7 := MISMATCH operand
WIDE_UNIT_SAYS_base_replaced := MISMATCH operand
WIDE_UNIT_SAYS_fetch_step := MISMATCH tap header
WIDE_UNIT_SAYS_small_ring := MISMATCH operand
WIDE_UNIT_SAYS_restart_cut := MISMATCH operand

test-wide-unit-bench: wide-src
	@rm -rf $(WIDE_UNIT_TEST) && mkdir -p $(WIDE_UNIT_TEST)
	@$(foreach bad,$(WIDE_UNIT_BAD), \
		{ $(call wide_bad_copy,$(bad),$(WIDE_UNIT_TEST)); } || { echo "TEST WIDE UNIT BENCH FAIL: no $(bad) copy"; exit 1; } \
		&& $(call wide_unit_runs,$(subst $(WIDE_SRC)/rtl,$(WIDE_UNIT_TEST)/$(bad)/rtl,$(WIDE_SOURCES)),$(WIDE_UNIT_TEST)/$(bad)) \
		&& if $(call WIDE_UNIT_JUDGE,$(WIDE_UNIT_TEST)/$(bad)) > $(WIDE_UNIT_TEST)/$(bad)/judged.txt; then \
			echo "TEST WIDE UNIT BENCH FAIL: the $(bad) copy passed"; exit 1; fi \
		&& if ! grep -q "$(WIDE_UNIT_SAYS_$(bad))" $(WIDE_UNIT_TEST)/$(bad)/*.log; then \
			echo "TEST WIDE UNIT BENCH FAIL: the $(bad) copy failed without '$(WIDE_UNIT_SAYS_$(bad))'"; exit 1; fi \
		&& echo "$(bad): $$(tail -1 $(WIDE_UNIT_TEST)/$(bad)/judged.txt)" \
		&& echo "    $$(grep -h -m1 '$(WIDE_UNIT_SAYS_$(bad))' $(WIDE_UNIT_TEST)/$(bad)/*.log | head -1)" &&) true
	@echo "TEST WIDE UNIT BENCH PASS: the unit bench fails on each of the $(words $(WIDE_UNIT_BAD)) bad copies"

WIDE_ASSERT_TEST := $(WIDE_DIR)/assertions_test
WIDE_ASSERT_BAD := gate_open fetch_row stage7 fetch_read late_row spare_slots
WIDE_ASSERT_SAYS_gate_open := SRAM clock 4:
WIDE_ASSERT_SAYS_fetch_row := loaded in a cycle not after its tap.s read (after a header fetch)
WIDE_ASSERT_SAYS_stage7 := written with
WIDE_ASSERT_SAYS_fetch_read := read and fetch in one cycle
WIDE_ASSERT_SAYS_late_row := written in cycle 37 of its packet
WIDE_ASSERT_SAYS_spare_slots := in slot 5, payload 33

test-wide-assertions: wide-src
	@rm -rf $(WIDE_ASSERT_TEST) && mkdir -p $(WIDE_ASSERT_TEST)
	@$(foreach bad,$(WIDE_ASSERT_BAD), \
		{ $(call wide_bad_copy,$(bad),$(WIDE_ASSERT_TEST)); } || { echo "TEST WIDE ASSERTIONS FAIL: no $(bad) copy"; exit 1; } \
		&& echo test=workload > $(WIDE_ASSERT_TEST)/$(bad)/runs.txt \
		&& $(call wide_assert_runs,$(subst $(WIDE_SRC)/rtl,$(WIDE_ASSERT_TEST)/$(bad)/rtl,$(WIDE_SOURCES)),$(WIDE_ASSERT_TEST)/$(bad)) \
		&& if $(call WIDE_ASSERT_JUDGE,$(WIDE_ASSERT_TEST)/$(bad)) > $(WIDE_ASSERT_TEST)/$(bad)/judged.txt; then \
			echo "TEST WIDE ASSERTIONS FAIL: the $(bad) copy passed"; exit 1; fi \
		&& if ! grep -q "$(WIDE_ASSERT_SAYS_$(bad))" $(WIDE_ASSERT_TEST)/$(bad)/test=workload.log; then \
			echo "TEST WIDE ASSERTIONS FAIL: the $(bad) copy failed without '$(WIDE_ASSERT_SAYS_$(bad))'"; exit 1; fi \
		&& echo "$(bad): $$(grep -m1 '^BENCH' $(WIDE_ASSERT_TEST)/$(bad)/test=workload.log), $$(grep -c '$(WIDE_ASSERT_SAYS_$(bad))' \
			$(WIDE_ASSERT_TEST)/$(bad)/test=workload.log) times '$(WIDE_ASSERT_SAYS_$(bad))'" &&) true
	@echo "TEST WIDE ASSERTIONS PASS: the assertions fail on each of the $(words $(WIDE_ASSERT_BAD)) bad copies"
