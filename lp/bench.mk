# The level's bench patch, which only adds lines to the locked bench, and the own checks of the gated SRAM clocks

include tools/lp_checks.mk

.PHONY: lp-bench-patch test-lp-bench-patch lp-clock-checks test-lp-clock-checks

LP_CHECK_BENCH_PATCH = python3 lp/check_bench_patch.py $(1) --locked $(COMPACT_SRC)

lp-bench-patch: compact-src
	@$(call LP_CHECK_BENCH_PATCH,lp/bench.patch)

# Bad copies of the patch: one turns a locked line into a changed one, keeping the hunk's counts, and one moves
# the first hunk five lines down, so that it applies only at an offset
LP_BENCH_PATCH_TEST := $(LP_DIR)/bench_patch_test

test-lp-bench-patch: compact-src
	@rm -rf $(LP_BENCH_PATCH_TEST) && mkdir -p $(LP_BENCH_PATCH_TEST)
	@awk 'done == 0 && hunk && /^ ./ { print "-" substr($$0, 2); print "+" substr($$0, 2) " // changed"; done = 1; next } \
		/^@@/ { hunk = 1 } { print }' lp/bench.patch > $(LP_BENCH_PATCH_TEST)/changed_line.patch
	@awk 'done == 0 && /^@@/ { split($$2, old, ","); split($$3, new, ","); \
		$$2 = "-" (substr(old[1], 2) + 5) "," old[2]; $$3 = "+" (substr(new[1], 2) + 5) "," new[2]; done = 1 } \
		{ print }' lp/bench.patch > $(LP_BENCH_PATCH_TEST)/offset.patch
	@$(call LP_CHECK_BENCH_PATCH,lp/bench.patch) || { echo "TEST LP BENCH PATCH FAIL: the level's patch fails"; exit 1; }
	@for bad in changed_line offset; do \
		if cmp -s lp/bench.patch $(LP_BENCH_PATCH_TEST)/$$bad.patch; then \
			echo "TEST LP BENCH PATCH FAIL: $$bad.patch equals the level's patch"; exit 1; fi; \
		if $(call LP_CHECK_BENCH_PATCH,$(LP_BENCH_PATCH_TEST)/$$bad.patch); then \
			echo "TEST LP BENCH PATCH FAIL: $$bad.patch passed"; exit 1; fi; \
	done
	@echo "TEST LP BENCH PATCH PASS: the check fails on a changed locked line and on a hunk at an offset"

# The sign-off bench's twelve runs and the workload at the sensor's rate, each named as sign-off names it and
# run with the first clock's period, as sign-off adds it
LP_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["bench"]["files"]))')
LP_CLOCK_CHECK_FILES := lp/tb/hdn_sram_clock_checks.sv lp/tb/hdn_sram_clock_bind.sv
LP_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("lp/design.json"))["clocks"][0]["period_ns"])')
LP_CLOCK_RUN_NAMES = python3 -c 'import json; \
	runs = json.load(open("lp/design.json"))["bench"]["plusargs"] + ["+test=workload +sensor_rate"]; \
	print("\n".join(run.lstrip("+").replace(" +", ",") for run in runs))'
LP_CLOCK_DIR := $(LP_DIR)/clock_checks

# $(call lp_clock_runs,RTL FILES,FOLDER): every run named in FOLDER/runs.txt, its log and exit status in FOLDER
define lp_clock_runs
	while read -r name; do \
		args="+$$(echo $$name | sed 's/,/ +/g') +period_ns=$(LP_PERIOD_NS)"; \
		$(call LP_CLOCK_SIM_CMD,$(1),$$args,$(2)/$$name.log,$(2)/cache); \
		echo "$$name $$?" >> $(2)/status.txt; \
	done < $(2)/runs.txt
endef

lp-clock-checks: lp-src
	@rm -rf $(LP_CLOCK_DIR) && mkdir -p $(LP_CLOCK_DIR)
	@$(LP_CLOCK_RUN_NAMES) > $(LP_CLOCK_DIR)/runs.txt
	@$(call lp_clock_runs,$(LP_SOURCES),$(LP_CLOCK_DIR))
	@python3 lp/sram_edges.py --runs $(LP_CLOCK_DIR)/runs.txt --logs $(LP_CLOCK_DIR) --out lp/sram_edges.tsv

# Bad copies of the derivative's line buffer, each run on the workload: SRAM 4's gate enabled by enable_q[5],
# SRAM 4's gate always open, SRAM 4 never read for bin words, and SRAM 4 never read for header fetches
LP_CLOCK_TEST := $(LP_DIR)/clock_checks_test
LP_BAD_swap := s/\.enable *(enable_q\[sram\])/.enable (enable_q[(sram == 4) ? 5 : sram])/
LP_BAD_open := s/\.enable *(enable_q\[sram\])/.enable (enable_q[sram] | (sram == 4))/
LP_BAD_read := s/enable_q <= (bin_write_q | bin_read_q) & {9{access}};/enable_q <= (bin_write_q | (bin_read_q \& 9'h1EF)) \& {9{access}};/
LP_BAD_fetch := s/enable_q <= held_write | held_fetch;/enable_q <= held_write | (held_fetch \& 9'h1EF);/
LP_BAD_SAYS_swap := SRAM clock 4:
LP_BAD_SAYS_open := SRAM clock 4:
LP_BAD_SAYS_read := lane 4 took the read data of SRAM 4
LP_BAD_SAYS_fetch := held headers took fetched words

test-lp-clock-checks: lp-src
	@rm -rf $(LP_CLOCK_TEST) && mkdir -p $(LP_CLOCK_TEST)
	@$(foreach bad,swap open read fetch, \
		mkdir -p $(LP_CLOCK_TEST)/$(bad) && cp -r $(LP_SRC)/rtl $(LP_CLOCK_TEST)/$(bad)/rtl \
		&& sed -i "$(LP_BAD_$(bad))" $(LP_CLOCK_TEST)/$(bad)/rtl/hdn_line_buffer.sv \
		&& if cmp -s $(LP_SRC)/rtl/hdn_line_buffer.sv $(LP_CLOCK_TEST)/$(bad)/rtl/hdn_line_buffer.sv; then \
			echo "TEST LP CLOCK CHECKS FAIL: the $(bad) copy changes nothing"; exit 1; fi \
		&& echo test=workload > $(LP_CLOCK_TEST)/$(bad)/runs.txt \
		&& $(call lp_clock_runs,$(subst $(LP_SRC)/rtl,$(LP_CLOCK_TEST)/$(bad)/rtl,$(LP_SOURCES)),$(LP_CLOCK_TEST)/$(bad)) \
		&& if python3 lp/sram_edges.py --runs $(LP_CLOCK_TEST)/$(bad)/runs.txt --logs $(LP_CLOCK_TEST)/$(bad) \
			> $(LP_CLOCK_TEST)/$(bad)/judged.txt; then \
			echo "TEST LP CLOCK CHECKS FAIL: the $(bad) copy passed"; exit 1; fi \
		&& if ! grep -q "$(LP_BAD_SAYS_$(bad))" $(LP_CLOCK_TEST)/$(bad)/test=workload.log; then \
			echo "TEST LP CLOCK CHECKS FAIL: the $(bad) copy failed without '$(LP_BAD_SAYS_$(bad))'"; exit 1; fi \
		&& echo "$(bad): $$(grep -m1 '^BENCH' $(LP_CLOCK_TEST)/$(bad)/test=workload.log), $$(grep -c '$(LP_BAD_SAYS_$(bad))' \
			$(LP_CLOCK_TEST)/$(bad)/test=workload.log) times '$(LP_BAD_SAYS_$(bad))'" &&) true
	@echo "TEST LP CLOCK CHECKS PASS: the checks fail on each of the four bad copies"
