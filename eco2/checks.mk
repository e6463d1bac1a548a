# Spare cells of release 1.2 against their plan, on the final files of the ECO 2 stage. Nothing is rebuilt here,
# and a missing file fails the check.

ECO2_CHECKS := build/eco2/checks
SPARES_PLAN := eco2/spares.tsv
SPARES_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

ECO2_FINAL = $(ECO2_FLOW)/final
SPARES_LIST = --list $(ECO2_FINAL)/inanga_hdn_spares.tsv
SPARES_START = build/eco1/flow/final/inanga_hdn.def

.PHONY: check-spares test-check-spares

# $(call SPARES_CMD,DEF,NETLIST,LOG,MORE ARGUMENTS,START DEF)
SPARES_CMD = python3 scripts/check_spares.py --plan $(SPARES_PLAN) --def $(1) --netlist $(2) \
	--chains $(ECO2_FINAL)/scan_chains.tsv $(foreach lef,$(SPARES_LEFS),--lef $(lef)) \
	--start-def $(if $(5),$(5),$(SPARES_START)) $(4) > $(3) 2>&1

check-spares:
	@mkdir -p $(ECO2_CHECKS)
	@$(call SPARES_CMD,$(ECO2_FINAL)/inanga_hdn.def,$(ECO2_FINAL)/inanga_hdn.v,$(ECO2_CHECKS)/spares.log,$(SPARES_LIST)); \
		status=$$?; \
		cat $(ECO2_CHECKS)/spares.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECK SPARES PASS' $(ECO2_CHECKS)/spares.log; then exit 1; fi

# The spare check must fail on a netlist copy with one input of a NAND2 spare left open, on a DEF copy with the
# cells of island pins_2 moved 12 um east out of its region, on a start DEF copy in which a net far from the
# spares was routed differently, and on a missing DEF. The first three run side by side.
BAD_SPARES := $(ECO2_CHECKS)/spares_bad
test-check-spares:
	@mkdir -p $(BAD_SPARES)
	python3 scripts/spoil_spares.py float $(ECO2_FINAL)/inanga_hdn.v $(BAD_SPARES)/floating.v \
		spare_pins_2_nand2_0 B
	python3 scripts/spoil_spares.py move $(ECO2_FINAL)/inanga_hdn.def $(BAD_SPARES)/moved.def spare_pins_2_ 12 0
	python3 scripts/spoil_spares.py reroute $(SPARES_START) $(BAD_SPARES)/start.def 'prior_tdata[30]'
	@{ $(call SPARES_CMD,$(ECO2_FINAL)/inanga_hdn.def,$(BAD_SPARES)/floating.v,$(BAD_SPARES)/floating.log) & \
		$(call SPARES_CMD,$(BAD_SPARES)/moved.def,$(ECO2_FINAL)/inanga_hdn.v,$(BAD_SPARES)/moved.log) & \
		$(call SPARES_CMD,$(ECO2_FINAL)/inanga_hdn.def,$(ECO2_FINAL)/inanga_hdn.v,$(BAD_SPARES)/rerouted.log,,$(BAD_SPARES)/start.def) & \
		wait; }; \
		$(call SPARES_CMD,$(BAD_SPARES)/absent.def,$(ECO2_FINAL)/inanga_hdn.v,$(BAD_SPARES)/missing.log); \
		status=0; \
		for case in floating:'^FAIL ties: netlist: spare_pins_2_nand2_0 B is not connected' \
			moved:'^FAIL regions: spare_pins_2_.* outside pins_2' \
			rerouted:'^FAIL disturbed: prior_tdata\[30\] was routed again' missing:'^FAIL inputs: .*absent.def is missing'; do \
			name=$${case%%:*}; log=$(BAD_SPARES)/$$name.log; \
			if grep -q '^CHECK SPARES PASS' $$log; then \
				echo "check-spares passed the $$name input"; status=1; \
			elif grep -q "$${case#*:}" $$log; then \
				echo "$$name:"; grep -h -m 3 "$${case#*:}" $$log; grep -h '^CHECK SPARES' $$log; \
			else \
				echo "check-spares failed the $$name input for another reason"; tail -5 $$log; status=1; \
			fi; \
		done; \
		if [ $$status -eq 0 ]; then echo "check-spares failed every bad input, as it must"; fi; \
		exit $$status
