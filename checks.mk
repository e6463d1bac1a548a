# Checks on the final layout: scan shift through every chain, and the targets that sign-off does not measure.
# They read build/flow/final as the finish stage left it and rebuild nothing; a missing file fails them.

CHECKS_DIR := build/checks
FINAL_DIR := build/flow/final
IVERILOG ?= iverilog
VVP ?= vvp
OPENROAD ?= openroad
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FINAL_NETLIST := $(FINAL_DIR)/inanga_hdn.v
FINAL_CHAINS := $(FINAL_DIR)/scan_chains.tsv
FINAL_CHAIN_SUMMARY := $(FINAL_DIR)/scan_chains.txt
FINAL_DEF := $(FINAL_DIR)/inanga_hdn.def
FINAL_SPEF := $(FINAL_DIR)/inanga_hdn.spef

.PHONY: scan-shift test-scan-shift check-targets test-check-targets

# Scan shift
# $(call SCAN_SHIFT_CMD,CHAIN TABLE,CHAIN SUMMARY,RUN FOLDER,NETLIST): the log is RUN FOLDER/run.log
SCAN_SHIFT_CMD = rm -rf $(3) && mkdir -p $(3) && { \
	tclsh scripts/scan_shift.tcl $(1) $(2) $(CELL_MODELS) $(3) \
	&& $(IVERILOG) -g2012 -I $(3) -s scan_shift_tb -o $(3)/sim.vvp tests/scan_shift_tb.sv $(3)/cells.v $(4) \
	&& $(VVP) -n $(3)/sim.vvp; } > $(3)/run.log 2>&1

scan-shift:
	@$(call SCAN_SHIFT_CMD,$(FINAL_CHAINS),$(FINAL_CHAIN_SUMMARY),$(CHECKS_DIR)/scan_shift,$(FINAL_NETLIST)); \
		status=$$?; \
		grep -h '^ *chain\|^ *[0-9]\|^cycles\|^FAIL\|^SCAN SHIFT' $(CHECKS_DIR)/scan_shift/run.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift/run.log; then \
			tail -3 $(CHECKS_DIR)/scan_shift/run.log; exit 1; \
		fi

# The shift check must fail on a summary with chain 3 one flop too long, on a table with two neighbours in
# chain 5 swapped, on a netlist copy whose chain 2 output driver has a floating input, and on a missing chain
# file. The three simulations run side by side.
BAD_SCAN := $(CHECKS_DIR)/scan_shift_bad
test-scan-shift:
	@mkdir -p $(BAD_SCAN)
	awk -F'\t' -v OFS='\t' '$$1 == 3 { $$2 = $$2 + 1 } 1' $(FINAL_CHAIN_SUMMARY) > $(BAD_SCAN)/long.txt
	awk -F'\t' -v OFS='\t' '{ line[NR] = $$0 } $$1 == 5 && $$2 == 300 { first = NR } \
		$$1 == 5 && $$2 == 301 { second = NR } \
		END { split(line[first], a, "\t"); split(line[second], b, "\t"); \
			line[first] = a[1] OFS a[2] OFS b[3] OFS a[4]; line[second] = b[1] OFS b[2] OFS a[3] OFS b[4]; \
			for (i = 1; i <= NR; i++) print line[i] }' $(FINAL_CHAINS) > $(BAD_SCAN)/swapped.tsv
	sed -E '/ scan_out_driver_2 /s/\.A\([^)]*\)/.A()/' $(FINAL_NETLIST) > $(BAD_SCAN)/floating.v
	@{ $(call SCAN_SHIFT_CMD,$(FINAL_CHAINS),$(BAD_SCAN)/long.txt,$(BAD_SCAN)/long,$(FINAL_NETLIST)) & \
		$(call SCAN_SHIFT_CMD,$(BAD_SCAN)/swapped.tsv,$(FINAL_CHAIN_SUMMARY),$(BAD_SCAN)/swapped,$(FINAL_NETLIST)) & \
		$(call SCAN_SHIFT_CMD,$(FINAL_CHAINS),$(FINAL_CHAIN_SUMMARY),$(BAD_SCAN)/floating,$(BAD_SCAN)/floating.v) & \
		wait; }; \
		$(call SCAN_SHIFT_CMD,$(BAD_SCAN)/absent.tsv,$(FINAL_CHAIN_SUMMARY),$(BAD_SCAN)/missing,$(FINAL_NETLIST)); \
		status=0; \
		for case in long:'^ *3 .*FAIL$$' swapped:'^ *5 .*FAIL$$' floating:'^ *2 .*FAIL$$' \
			missing:'^FAIL chain file .* is missing'; do \
			name=$${case%%:*}; log=$(BAD_SCAN)/$$name/run.log; \
			if grep -q '^SCAN SHIFT PASS' $$log; then \
				echo "scan shift passed the $$name input"; status=1; \
			elif grep -q "$${case#*:}" $$log; then \
				echo "$$name:"; grep -h "$${case#*:}\|^SCAN SHIFT FAIL\|first flop\|after the chain" $$log; \
			else \
				echo "scan shift failed the $$name input for another reason"; tail -5 $$log; status=1; \
			fi; \
		done; \
		if [ $$status -eq 0 ]; then echo "scan shift failed every bad input, as it must"; fi; \
		exit $$status

# Targets outside sign-off
# $(call TARGETS_CMD,DEF,SPEF,LOG,THREADS) with limit overrides in the environment before it
TARGETS_CMD = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_THREADS=$(4) $(OPENROAD) -no_splash -exit -threads $(4) \
	scripts/check_targets.tcl > $(3) 2>&1

check-targets:
	@mkdir -p $(CHECKS_DIR)/targets
	@$(call TARGETS_CMD,$(FINAL_DEF),$(FINAL_SPEF),$(CHECKS_DIR)/targets/run.log,4); \
		status=$$?; \
		grep -h '^FIGURE\|^pass\|^FAIL\|^sram_to_operand\|^CHECK TARGETS' $(CHECKS_DIR)/targets/run.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECK TARGETS PASS' $(CHECKS_DIR)/targets/run.log; then \
			tail -3 $(CHECKS_DIR)/targets/run.log; exit 1; \
		fi

# The targets check must fail on a DEF copy whose INVx1 and BUFx2 cells are all SLVT, on a slack floor raised
# to 1 ns, and on a missing SPEF. The first two run side by side on two threads each.
BAD_TARGETS := $(CHECKS_DIR)/targets_bad
test-check-targets:
	@mkdir -p $(BAD_TARGETS)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- [^ ]+ (INVx1|BUFx2))_ASAP7_75t_L /\1_ASAP7_75t_SL /' \
		$(FINAL_DEF) > $(BAD_TARGETS)/slvt.def
	@{ $(call TARGETS_CMD,$(BAD_TARGETS)/slvt.def,$(FINAL_SPEF),$(BAD_TARGETS)/slvt.log,2) & \
		SLACK_FLOOR_PS=1000 $(call TARGETS_CMD,$(FINAL_DEF),$(FINAL_SPEF),$(BAD_TARGETS)/slack.log,2) & \
		wait; }; \
		$(call TARGETS_CMD,$(FINAL_DEF),$(BAD_TARGETS)/absent.spef,$(BAD_TARGETS)/missing.log,1); \
		status=0; \
		for case in slvt:'^FAIL slvt' slack:'^FAIL sram_to_operand' missing:'^FAIL inputs'; do \
			name=$${case%%:*}; log=$(BAD_TARGETS)/$$name.log; \
			if grep -q '^CHECK TARGETS PASS' $$log; then \
				echo "check-targets passed the $$name input"; status=1; \
			elif grep -q "$${case#*:}" $$log; then \
				echo "$$name:"; grep -h "$${case#*:}\|^CHECK TARGETS" $$log; \
			else \
				echo "check-targets failed the $$name input for another reason"; tail -5 $$log; status=1; \
			fi; \
		done; \
		if [ $$status -eq 0 ]; then echo "check-targets failed every bad input, as it must"; fi; \
		exit $$status
