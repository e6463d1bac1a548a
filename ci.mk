# Continuous integration: the bench with its coverage and mutants, for the 1.0 design and for the patched designs
# of ECO 1 and ECO 3, the flow through placement with its checks, equivalence of the placed netlist with the
# RTL, and early sign-off of the placed DEF. Coverage runs since the RTL freeze.

CI_DIR := build/ci

.PHONY: ci ci-bench ci-eco-bench ci-eco3-bench

ci-bench:
	signoff run signoff/inanga_hdn.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

# The patched design of ECO 1: its lock, design, bench, coverage and mutants
ci-eco-bench: eco-src
	signoff run signoff/inanga_hdn_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco1_bench

# The patched design of ECO 3: its lock, design, bench, coverage and mutants
ci-eco3-bench: eco3-src
	signoff run signoff/inanga_hdn_eco3.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco3_bench

ci: ci-bench ci-eco-bench ci-eco3-bench
	$(MAKE) ci-flow test-ci-flow
	$(MAKE) equivalence
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) early
