# Spares of release 1.3 against the 1.2 plan and the ECO 3 spare map, on the final files of the ECO 3 stage.
# Nothing is rebuilt here, and a missing file fails the check.

ECO3_CHECKS := build/eco3/checks
ECO3_FINAL = $(ECO3_FLOW)/final
ECO3_DEF = $(ECO3_FINAL)/inanga_hdn.def
ECO3_NETLIST = $(ECO3_FINAL)/inanga_hdn.v
ECO3_SPARES_MAP := eco3/spare_map.tsv
ECO3_SPARES_LIST = --list $(ECO3_FINAL)/inanga_hdn_spares.tsv
ECO3_SPARES_START = $(ECO2_FINAL)/inanga_hdn.def

.PHONY: check-spares-eco3 test-check-spares-eco3

# $(call ECO3_SPARES_CMD,DEF,NETLIST,LOG,MORE ARGUMENTS,START DEF,MAP)
ECO3_SPARES_CMD = python3 scripts/check_spares.py --plan $(SPARES_PLAN) --map $(if $(6),$(6),$(ECO3_SPARES_MAP)) \
	--def $(1) --netlist $(2) --chains $(ECO3_FINAL)/scan_chains.tsv $(foreach lef,$(SPARES_LEFS),--lef $(lef)) \
	--start-def $(if $(5),$(5),$(ECO3_SPARES_START)) $(4) > $(3) 2>&1

check-spares-eco3:
	@mkdir -p $(ECO3_CHECKS)
	@$(call ECO3_SPARES_CMD,$(ECO3_DEF),$(ECO3_NETLIST),$(ECO3_CHECKS)/spares.log,$(ECO3_SPARES_LIST)); \
		status=$$?; \
		cat $(ECO3_CHECKS)/spares.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CHECK SPARES PASS' $(ECO3_CHECKS)/spares.log; then exit 1; fi

# The 1.3 spare check must fail on a netlist copy in which a used NAND2 spare keeps one input on its 1.2 tie net,
# on a map copy that gives a gate to a NOR2 spare that is still idle, on a 1.2 DEF copy in which a net far from
# the fix was routed differently, and on a missing DEF. The first three run side by side.
BAD_SPARES_ECO3 := $(ECO3_CHECKS)/spares_bad
test-check-spares-eco3:
	@mkdir -p $(BAD_SPARES_ECO3)
	python3 scripts/spoil_spares.py connect $(ECO3_NETLIST) $(BAD_SPARES_ECO3)/tied.v \
		spare_east_nand2_0 B spare_east_low_1
	python3 scripts/spoil_spares.py remap $(ECO3_SPARES_MAP) $(BAD_SPARES_ECO3)/idle_map.tsv \
		height_zero_0 spare_east_nor2_1
	python3 scripts/spoil_spares.py reroute $(ECO3_SPARES_START) $(BAD_SPARES_ECO3)/start.def 'prior_tdata[30]'
	@{ $(call ECO3_SPARES_CMD,$(ECO3_DEF),$(BAD_SPARES_ECO3)/tied.v,$(BAD_SPARES_ECO3)/tied.log) & \
		$(call ECO3_SPARES_CMD,$(ECO3_DEF),$(ECO3_NETLIST),$(BAD_SPARES_ECO3)/idle.log,,,$(BAD_SPARES_ECO3)/idle_map.tsv) & \
		$(call ECO3_SPARES_CMD,$(ECO3_DEF),$(ECO3_NETLIST),$(BAD_SPARES_ECO3)/rerouted.log,,$(BAD_SPARES_ECO3)/start.def) & \
		wait; }; \
		$(call ECO3_SPARES_CMD,$(BAD_SPARES_ECO3)/absent.def,$(ECO3_NETLIST),$(BAD_SPARES_ECO3)/missing.log); \
		status=0; \
		for case in tied:'^FAIL gates: netlist: height_pair_0: spare_east_nand2_0 B is still on the tie net' \
			idle:'^FAIL gates: .*height_zero_0: spare_east_nor2_1 Y drives no net' \
			rerouted:'^FAIL disturbed: prior_tdata\[30\] was routed again' missing:'^FAIL inputs: .*absent.def is missing'; do \
			name=$${case%%:*}; log=$(BAD_SPARES_ECO3)/$$name.log; \
			if grep -q '^CHECK SPARES PASS' $$log; then \
				echo "check-spares-eco3 passed the $$name input"; status=1; \
			elif grep -q "$${case#*:}" $$log; then \
				echo "$$name:"; grep -h -m 3 "$${case#*:}" $$log; grep -h '^CHECK SPARES' $$log; \
			else \
				echo "check-spares-eco3 failed the $$name input for another reason"; tail -5 $$log; status=1; \
			fi; \
		done; \
		if [ $$status -eq 0 ]; then echo "check-spares-eco3 failed every bad input, as it must"; fi; \
		exit $$status
