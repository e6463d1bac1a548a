# Continuous integration: the bench with its coverage and mutants, the flow through placement with its checks,
# equivalence of the placed netlist with the RTL, and early sign-off of the placed DEF. Coverage runs since the
# RTL freeze.

CI_DIR := build/ci

.PHONY: ci ci-bench

ci-bench:
	signoff run signoff/inanga_hdn.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

ci: ci-bench
	$(MAKE) ci-flow test-ci-flow
	$(MAKE) equivalence
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) early
