# Continuous integration: the bench with its coverage and mutants, for the 1.0 design, for the patched designs
# of ECO 1 and ECO 3, for the 1.25 GHz grade and the compact, low-power and wide-memory derivatives; for 1.0, the
# grade and the three derivatives, the flow through placement with its checks, equivalence of the placed netlist with
# the RTL, and early sign-off of the placed DEF; for the low-power derivative also the proof of its line buffer,
# its bench patch and its SRAM clock assertions; for the wide-memory derivative also its schedule check, unit
# testbench and bench assertions; every level's four-state run with its scan shifts. Coverage runs since the RTL
# freeze.

CI_DIR := build/ci

.PHONY: ci ci-bench ci-eco-bench ci-eco3-bench ci-grade-bench ci-grade ci-compact-bench ci-compact ci-lp-bench ci-lp \
	ci-wide-bench ci-wide

ci-bench:
	signoff run signoff/inanga_hdn.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

# The patched design of ECO 1: its lock, design, bench, coverage and mutants
ci-eco-bench: eco-src
	signoff run signoff/inanga_hdn_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco1_bench

# The patched design of ECO 3: its lock, design, bench, coverage and mutants
ci-eco3-bench: eco3-src
	signoff run signoff/inanga_hdn_eco3.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco3_bench

# The 1.25 GHz grade's RTL: its lock, design, bench, coverage and mutants
ci-grade-bench: grade-src
	signoff run signoff/inanga_hdn_1g25.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/grade_bench

# The 1.25 GHz grade's flow through placement with its checks, equivalence of its placed netlist with its RTL,
# and early sign-off of its placed DEF
ci-grade: grade-src grade-tree
	$(GRADE_MAKE) ci-flow
	$(GRADE_MAKE) equivalence
	$(GRADE_MAKE) check-floorplan
	signoff run -j $(THREADS) signoff/inanga_hdn_1g25.toml --early $(GRADE_FLOW)/5_place.def --out $(CI_DIR)/grade_early

# The compact derivative's RTL: its lock, design, bench, coverage and mutants
ci-compact-bench: compact-src
	signoff run signoff/inanga_hdn_compact.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/compact_bench

# The compact derivative's flow through placement with its checks, the channel rows against the straps,
# equivalence of its placed netlist with its RTL, and early sign-off of its placed DEF
ci-compact: compact-src compact-tree
	$(COMPACT_MAKE) ci-flow
	$(COMPACT_MAKE) equivalence
	$(COMPACT_MAKE) check-floorplan
	$(MAKE) --no-print-directory compact-channels-placed
	signoff run -j $(THREADS) signoff/inanga_hdn_compact.toml --early $(COMPACT_FLOW)/5_place.def --out $(CI_DIR)/compact_early

# The low-power derivative's RTL: its lock, design, bench, coverage and mutants, the proof of its changed unit,
# its bench patch and the SRAM clock assertions on every run
ci-lp-bench: lp-src
	signoff run signoff/inanga_hdn_lp.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/lp_bench
	$(MAKE) --no-print-directory lp-proof
	$(MAKE) --no-print-directory lp-bench-patch
	$(MAKE) --no-print-directory lp-clock-checks

# The low-power derivative's flow through placement with its checks, the channel rows, equivalence of its placed
# netlist with its RTL, and early sign-off of its placed DEF
ci-lp: lp-src lp-tree
	$(LP_MAKE) ci-flow
	$(LP_MAKE) equivalence
	$(LP_MAKE) check-floorplan
	$(MAKE) --no-print-directory lp-channels-placed
	signoff run -j $(THREADS) signoff/inanga_hdn_lp.toml --early $(LP_FLOW)/5_place.def --out $(CI_DIR)/lp_early

# The wide-memory derivative's RTL: its lock, design, bench, coverage and mutants, the schedule check, the line
# buffer's unit testbench and the bench assertions
ci-wide-bench: wide-src
	signoff run signoff/inanga_hdn_wide.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/wide_bench
	$(MAKE) --no-print-directory wide-schedule
	$(MAKE) --no-print-directory wide-unit-bench
	$(MAKE) --no-print-directory wide-assertions

# The wide-memory derivative's flow through placement with its checks, the channel rows, equivalence of its placed
# netlist with its RTL, and early sign-off of its placed DEF
ci-wide: wide-src wide-tree
	$(MAKE) --no-print-directory wide-checks-placed

# The seven levels' benches two at a time, since one bench run of sign-off keeps fewer cores busy than the
# machine has; each level's output is printed together
CI_BENCHES := ci-bench ci-eco-bench ci-eco3-bench ci-grade-bench ci-compact-bench ci-lp-bench ci-wide-bench
.PHONY: ci-benches
ci-benches:
	$(MAKE) --no-print-directory -j2 --output-sync=target $(CI_BENCHES)

ci: ci-benches
	$(MAKE) fourstate-levels test-fourstate
	$(MAKE) ci-flow test-ci-flow
	$(MAKE) equivalence
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) early
	$(MAKE) ci-grade
	$(MAKE) ci-compact
	$(MAKE) ci-lp
	$(MAKE) ci-wide
