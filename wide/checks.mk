# The project's own checks on the wide-memory derivative's routed block. They read build/wide/flow as the flow left
# it and make no stage again.

.PHONY: wide-checks wide-scan-shift test-wide-scan-shift test-wide-check-clock test-wide-check-targets \
	test-wide-sram-clocks

# A 1.0 check, run in the derivative's tree, whose scripts/ holds the derivative's own versions. The stages that
# the 1.0 rules name as prerequisites are taken as made.
WIDE_CHECK_MAKE = $(WIDE_MAKE) -o global_place -o place -o finish

# Every check, as for the low-power derivative. All run; the target fails if any failed.
WIDE_TREE_CHECKS := ci-flow check-floorplan check-floorplan-final check-clock check-targets
WIDE_OWN_CHECKS := wide-scan-shift wide-fourstate wide-check-spares wide-channels wide-spare-reach wide-classes \
	wide-sram-clocks wide-schedule wide-unit-bench wide-assertions wide-pin-order wide-crossings
wide-checks: wide-src wide-tree
	@failed=; \
	for check in $(WIDE_TREE_CHECKS); do \
		echo "== $$check"; \
		$(WIDE_CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(WIDE_OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "WIDE CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "WIDE CHECKS PASS: $(words $(WIDE_TREE_CHECKS) $(WIDE_OWN_CHECKS)) checks"

# Scan shift through every chain of the routed netlist, with the 256 x 256 SRAM as a black box
WIDE_SCAN_SRAM := wide/scan_shift_sram.sv
WIDE_SCAN = $(WIDE_CHECKS)/scan_shift
wide-scan-shift:
	@$(call SCAN_SHIFT_CMD,$(WIDE_FINAL)/scan_chains.tsv,$(WIDE_FINAL)/scan_chains.txt,$(WIDE_SCAN),$(WIDE_SCAN_SRAM) $(WIDE_FINAL)/inanga_hdn.v); \
		status=$$?; \
		grep -h '^ *chain\|^ *[0-9]\|^cycles\|^FAIL\|^SCAN SHIFT' $(WIDE_SCAN)/run.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(WIDE_SCAN)/run.log; then \
			tail -3 $(WIDE_SCAN)/run.log; exit 1; \
		fi

# The shift check must fail on a summary with chain 3 one flop too long, on a table with two neighbours in chain 5
# swapped, on a netlist copy whose chain 2 output driver has a floating input, and on a missing chain file. The
# three simulations run side by side.
WIDE_BAD_SCAN = $(WIDE_CHECKS)/scan_shift_bad
test-wide-scan-shift:
	@mkdir -p $(WIDE_BAD_SCAN)
	awk -F'\t' -v OFS='\t' '$$1 == 3 { $$2 = $$2 + 1 } 1' $(WIDE_FINAL)/scan_chains.txt > $(WIDE_BAD_SCAN)/long.txt
	awk -F'\t' -v OFS='\t' '{ line[NR] = $$0 } $$1 == 5 && $$2 == 300 { first = NR } \
		$$1 == 5 && $$2 == 301 { second = NR } \
		END { split(line[first], a, "\t"); split(line[second], b, "\t"); \
			line[first] = a[1] OFS a[2] OFS b[3] OFS a[4]; line[second] = b[1] OFS b[2] OFS a[3] OFS b[4]; \
			for (i = 1; i <= NR; i++) print line[i] }' $(WIDE_FINAL)/scan_chains.tsv > $(WIDE_BAD_SCAN)/swapped.tsv
	sed -E '/ scan_out_driver_2 /s/\.A\([^)]*\)/.A()/' $(WIDE_FINAL)/inanga_hdn.v > $(WIDE_BAD_SCAN)/floating.v
	@{ $(call SCAN_SHIFT_CMD,$(WIDE_FINAL)/scan_chains.tsv,$(WIDE_BAD_SCAN)/long.txt,$(WIDE_BAD_SCAN)/long,$(WIDE_SCAN_SRAM) $(WIDE_FINAL)/inanga_hdn.v) & \
		$(call SCAN_SHIFT_CMD,$(WIDE_BAD_SCAN)/swapped.tsv,$(WIDE_FINAL)/scan_chains.txt,$(WIDE_BAD_SCAN)/swapped,$(WIDE_SCAN_SRAM) $(WIDE_FINAL)/inanga_hdn.v) & \
		$(call SCAN_SHIFT_CMD,$(WIDE_FINAL)/scan_chains.tsv,$(WIDE_FINAL)/scan_chains.txt,$(WIDE_BAD_SCAN)/floating,$(WIDE_SCAN_SRAM) $(WIDE_BAD_SCAN)/floating.v) & \
		wait; }; \
		$(call SCAN_SHIFT_CMD,$(WIDE_BAD_SCAN)/absent.tsv,$(WIDE_FINAL)/scan_chains.txt,$(WIDE_BAD_SCAN)/missing,$(WIDE_SCAN_SRAM) $(WIDE_FINAL)/inanga_hdn.v); \
		status=0; \
		for case in long:'^ *3 .*FAIL$$' swapped:'^ *5 .*FAIL$$' floating:'^ *2 .*FAIL$$' \
			missing:'^FAIL chain file .* is missing'; do \
			name=$${case%%:*}; log=$(WIDE_BAD_SCAN)/$$name/run.log; \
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

# The clock check must fail on the tree stage's database with SRAM 2's clock pin moved back onto the clock port's
# net, as it stood before the tree
WIDE_SPOIL_SRAM_CLOCK = cd $(WIDE_TREE) && SPOIL_DB=build/flow/6_cts.odb SPOIL_OUT=$(abspath $(WIDE_CHECKS))/$(1).odb \
	SPOIL_SRAM=$(2) SPOIL_ONTO=$(3) $(PNR_CMD) $(abspath wide/spoil_sram_clock.tcl) > $(abspath $(WIDE_CHECKS))/$(1).log 2>&1 \
	|| { tail -5 $(abspath $(WIDE_CHECKS))/$(1).log; exit 1; }
test-wide-check-clock:
	@mkdir -p $(WIDE_CHECKS)
	$(call WIDE_SPOIL_SRAM_CLOCK,port_sram_clock,2,port)
	@if ( cd $(WIDE_TREE) && $(call CLOCK_CHECK_CMD,$(abspath $(WIDE_CHECKS))/port_sram_clock.odb) ) \
		> $(WIDE_CHECKS)/bad_clock.log 2>&1; then \
		echo "check_clock passed an SRAM clocked from the port"; exit 1; \
	elif grep -q '^FAIL sram/2:' $(WIDE_CHECKS)/bad_clock.log; then \
		grep -h '^FAIL\|^check_clock' $(WIDE_CHECKS)/bad_clock.log; echo "check_clock failed the SRAM clocked from the port, as it must"; \
	else \
		tail -3 $(WIDE_CHECKS)/bad_clock.log; echo "check_clock failed for another reason"; exit 1; \
	fi

# The SRAM clock check must fail on the tree stage's database with SRAM 5 hung on the ungated tree
test-wide-sram-clocks:
	@mkdir -p $(WIDE_CHECKS)
	$(call WIDE_SPOIL_SRAM_CLOCK,ungated_sram,5,tree)
	@if ( $(call WIDE_SRAM_CLOCK_CHECK,$(abspath $(WIDE_CHECKS))/ungated_sram.odb,,$(WIDE_CHECKS)/bad_sram_clocks.tsv) ) \
		> $(WIDE_CHECKS)/bad_sram_clocks.log 2>&1; then \
		echo "the SRAM clock check passed an SRAM on the ungated tree"; exit 1; \
	elif grep -q '^SRAM CLOCKS FAIL' $(WIDE_CHECKS)/bad_sram_clocks.log; then \
		grep -h 'u_sram_5\|^SRAM CLOCKS' $(WIDE_CHECKS)/bad_sram_clocks.log; \
		echo "the SRAM clock check failed the ungated SRAM, as it must"; \
	else \
		tail -3 $(WIDE_CHECKS)/bad_sram_clocks.log; echo "the SRAM clock check failed for another reason"; exit 1; \
	fi

# The targets check must fail on a DEF copy whose INVx1 and BUFx2 cells are all SLVT, on one with a signal wire on
# M8, on a slack floor raised to 1 ns, which both halves of the read path miss, and on a missing SPEF. The first
# three run side by side on one thread each.
WIDE_BAD_TARGETS = $(WIDE_CHECKS)/targets_bad
WIDE_TARGETS = cd $(WIDE_TREE) && $(call TARGETS_CMD,$(abspath $(1)),$(abspath $(2)),$(abspath $(3)),$(4))
test-wide-check-targets:
	@mkdir -p $(WIDE_BAD_TARGETS)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- [^ ]+ (INVx1|BUFx2))_ASAP7_75t_L /\1_ASAP7_75t_SL /' \
		$(WIDE_FINAL)/inanga_hdn.def > $(WIDE_BAD_TARGETS)/slvt.def
	python3 scripts/spoil_grid.py $(WIDE_FINAL)/inanga_hdn.def signal-m8 > $(WIDE_BAD_TARGETS)/layers.def
	@{ ( $(call WIDE_TARGETS,$(WIDE_BAD_TARGETS)/slvt.def,$(WIDE_FINAL)/inanga_hdn.spef,$(WIDE_BAD_TARGETS)/slvt.log,1) ) & \
		( $(call WIDE_TARGETS,$(WIDE_BAD_TARGETS)/layers.def,$(WIDE_FINAL)/inanga_hdn.spef,$(WIDE_BAD_TARGETS)/layers.log,1) ) & \
		( export SLACK_FLOOR_PS=1000; \
			$(call WIDE_TARGETS,$(WIDE_FINAL)/inanga_hdn.def,$(WIDE_FINAL)/inanga_hdn.spef,$(WIDE_BAD_TARGETS)/slack.log,1) ) & \
		wait; }; \
		( $(call WIDE_TARGETS,$(WIDE_FINAL)/inanga_hdn.def,$(WIDE_BAD_TARGETS)/absent.spef,$(WIDE_BAD_TARGETS)/missing.log,1) ); \
		status=0; \
		for case in slvt:'^FAIL slvt' layers:'^FAIL layers/signal' slack:'^FAIL sram_to_row' slack:'^FAIL row_to_operand' \
			missing:'^FAIL inputs'; do \
			name=$${case%%:*}; log=$(WIDE_BAD_TARGETS)/$$name.log; \
			if grep -q '^CHECK TARGETS PASS' $$log; then \
				echo "check-targets passed the $$name input"; status=1; \
			elif grep -q "$${case#*:}" $$log; then \
				echo "$$name:"; grep -h "$${case#*:}" $$log; \
			else \
				echo "check-targets failed the $$name input for another reason"; tail -5 $$log; status=1; \
			fi; \
		done; \
		if [ $$status -eq 0 ]; then echo "check-targets failed every bad input, as it must"; fi; \
		exit $$status

# Signal pins of the routed DEF on the edges and in the order of release 3.1's pin table
.PHONY: wide-pin-order test-wide-pin-order
wide-pin-order:
	@mkdir -p $(WIDE_CHECKS)
	python3 wide/pin_order.py $(WIDE_FINAL)/inanga_hdn.def compact/pins.tsv > $(WIDE_CHECKS)/pin_order.log 2>&1; \
		status=$$?; cat $(WIDE_CHECKS)/pin_order.log; exit $$status

# The check must fail on the routed DEF with the first two scan inputs exchanged
test-wide-pin-order:
	@mkdir -p $(WIDE_CHECKS)
	python3 wide/swap_pins.py $(WIDE_FINAL)/inanga_hdn.def 'scan_in[0]' 'scan_in[1]' > $(WIDE_CHECKS)/swapped_pins.def
	@if python3 wide/pin_order.py $(WIDE_CHECKS)/swapped_pins.def compact/pins.tsv > $(WIDE_CHECKS)/bad_pin_order.log 2>&1; then \
		echo "the pin order check passed two exchanged pins"; exit 1; \
	elif grep -q '^PIN ORDER FAIL: the order differs' $(WIDE_CHECKS)/bad_pin_order.log; then \
		grep -h '^south' $(WIDE_CHECKS)/bad_pin_order.log; echo "the pin order check failed the exchanged pins, as it must"; \
	else \
		tail -3 $(WIDE_CHECKS)/bad_pin_order.log; echo "the pin order check failed for another reason"; exit 1; \
	fi
