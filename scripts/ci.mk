# the checks of every landing, in the order that fails fastest

SIGNOFF_CONFIG := signoff/quailfinch_md.toml
CI_OUT := build/ci

.PHONY: ci ci-function ci-flow ci-early ci-layout ci-checks ci-equiv

ci: ci-function ci-flow ci-early ci-layout ci-checks ci-equiv

# bench, lock and design, line and branch coverage (from RTL freeze on), the mutants, and the review cases planted
# as faults
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j 4 --out $(CI_OUT)/function

# the flow at full size through detailed routing
ci-flow:
	$(MAKE) route

# constraints and taps of the placed layout in every mode and corner
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.def --out $(CI_OUT)/early

# legal cell placement, unrouted nets, router violations, illegal macros, unconnected supplies and slack of the
# routed layout, each failing unless signoff/pending lists it
ci-layout: ci-flow
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack -j 8 --out $(CI_OUT)/layout

# the project's own floorplan, scan, bus-hop, SLVT and four-state checks, each judged against the listed misses,
# and each check's fault input
ci-checks: ci-flow
	$(MAKE) check-floorplan check-scan check-bus-hops check-slvt check-reset-x
	$(MAKE) check-faults

# the last netlist of the flow against the RTL
ci-equiv: ci-flow
	$(MAKE) equiv-final
