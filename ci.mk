# Continuous integration: the bench with its coverage and mutants, for the 1.0 design, for the patched designs
# of ECO 1 and ECO 3, for the 1.25 GHz grade and for the compact derivative; for 1.0, the grade and the
# derivative, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and
# early sign-off of the placed DEF. Coverage runs since the RTL freeze.

CI_DIR := build/ci

.PHONY: ci ci-bench ci-eco-bench ci-eco3-bench ci-grade-bench ci-grade ci-compact-bench ci-compact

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

ci: ci-bench ci-eco-bench ci-eco3-bench ci-grade-bench ci-compact-bench
	$(MAKE) ci-flow test-ci-flow
	$(MAKE) equivalence
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) early
	$(MAKE) ci-grade
	$(MAKE) ci-compact
