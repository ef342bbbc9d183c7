# SIMULATE comes from the tools include: a four-state run of sources and cell models, taking -f and --top.

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= build/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_FLOORPLAN_DEF ?= build/flow/floorplan.def
CHECK_PLACED_DEF ?= build/flow/place.def
CHECK_ROUTED_DEF ?= build/flow/final.def
CHECK_HOPS_DEF ?= $(CHECK_ROUTED_DEF)
CHECK_SYNTH_NETLIST ?= build/synth/quailfinch_md.v
CHECK_FINAL_NETLIST ?= build/flow/final.v
CHECK_FLOW_SETTINGS ?= flow/setup.tcl flow/floorplan.tcl
CHECK_MODELS ?= $(sort $(wildcard sim/macros/*.sv))
CHECK_CASES := tests/cases/checks
PYTHON ?= python3 -B

# runs a check, keeps its log, and judges its verdicts against the listed misses of signoff/pending: a failing
# check passes only where a row lists it, and a listed check that passes fails until its row is removed
PENDING ?= signoff/pending
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; cat $(CHECKS_BUILD)/$(1).log; \
	  $(PYTHON) scripts/listed_misses.py --log $(CHECKS_BUILD)/$(1).log --status $$status --pending $(PENDING)
endef

# runs a check on a fault input, which must fail with the given line
define expect_fault
	@mkdir -p $(CHECKS_BUILD)/faults
	@$(PYTHON) $(2) > $(CHECKS_BUILD)/faults/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^$(strip $(3))" $(CHECKS_BUILD)/faults/$(1).log; then \
	  echo "fault $(1) caught: $$(grep "^$(strip $(3))" $(CHECKS_BUILD)/faults/$(1).log)"; \
	else \
	  cat $(CHECKS_BUILD)/faults/$(1).log; echo "fault $(1) missed"; exit 1; \
	fi
endef

.PHONY: checks check-floorplan check-scan check-bus-hops check-slvt check-reset-x
.PHONY: check-faults check-fault-floorplan check-fault-scan-chains check-fault-scan-shift
.PHONY: check-fault-bus-hops check-fault-bus-hops-open check-fault-slvt check-fault-reset-x
.PHONY: check-fault-listed-unlisted check-fault-listed-stale check-fault-listed-unrun

checks: check-floorplan check-scan check-bus-hops check-slvt check-reset-x

check-floorplan:
	$(call run_check,floorplan,scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) \
	  --placed-def $(CHECK_PLACED_DEF) $(if $(CHECK_ROUTED_DEF),--routed-def $(CHECK_ROUTED_DEF)) \
	  --settings $(CHECK_FLOW_SETTINGS) --platform $(CHECK_PLATFORM))

check-scan:
	$(call run_check,scan,scripts/check_scan.py --def $(CHECK_ROUTED_DEF) --netlist $(CHECK_FINAL_NETLIST) \
	  --platform $(CHECK_PLATFORM) --model $(CHECK_MODELS) --simulator "$(SIMULATE)" --work $(CHECKS_BUILD)/scan)

check-bus-hops:
	$(call run_check,bus_hops,scripts/check_bus_hops.py --def $(CHECK_HOPS_DEF) --platform $(CHECK_PLATFORM))

check-slvt:
	$(call run_check,slvt,scripts/check_slvt.py --netlist $(CHECK_FINAL_NETLIST) --platform $(CHECK_PLATFORM))

check-reset-x:
	$(call run_check,reset_x,scripts/check_reset_x.py --design design.json --netlist $(CHECK_SYNTH_NETLIST) \
	  --platform $(CHECK_PLATFORM) --model $(CHECK_MODELS) --simulator "$(SIMULATE)" --work $(CHECKS_BUILD)/reset_x)

# fault inputs
check-faults: check-fault-floorplan check-fault-scan-chains check-fault-scan-shift check-fault-bus-hops \
  check-fault-bus-hops-open check-fault-slvt check-fault-reset-x check-fault-listed-unlisted \
  check-fault-listed-stale check-fault-listed-unrun

check-fault-floorplan:
	$(call expect_fault,floorplan,scripts/check_floorplan.py --def $(CHECK_CASES)/floorplan_rotated_macro.def \
	  --routed-def $(CHECK_CASES)/floorplan_rotated_macro.def --platform $(CHECK_PLATFORM),\
	  CHECK macro_orientation FAIL 1 of 38 macros not R0: u_depth_ring/u_row1_col4/u_macro)

check-fault-scan-chains:
	$(call expect_fault,scan_chains,scripts/check_scan.py --def $(CHECK_CASES)/scan_mixed_clock.def \
	  --netlist $(CHECK_CASES)/scan_chains.v --platform $(CHECK_PLATFORM) --simulator "$(SIMULATE)" \
	  --work $(CHECKS_BUILD)/faults/scan_chains,CHECK scan_chains FAIL chain 3 mixes clocks clk reg_clk)

check-fault-scan-shift:
	$(call expect_fault,scan_shift,scripts/check_scan.py --def $(CHECK_CASES)/scan_chains.def \
	  --netlist $(CHECK_CASES)/scan_se_tied_low.v --platform $(CHECK_PLATFORM) --simulator "$(SIMULATE)" \
	  --work $(CHECKS_BUILD)/faults/scan_shift,CHECK scan_shift FAIL 1 chains give a wrong pattern: 5 (64 errors))

check-fault-bus-hops:
	$(call expect_fault,bus_hops,scripts/check_bus_hops.py --def $(CHECK_CASES)/bus_hop_long.def \
	  --platform $(CHECK_PLATFORM),CHECK bus_hops FAIL 1 hops over 160 um)

check-fault-bus-hops-open:
	$(call expect_fault,bus_hops_open,scripts/check_bus_hops.py --def $(CHECK_CASES)/bus_hop_open.def \
	  --platform $(CHECK_PLATFORM),CHECK bus_hops FAIL could not run: the wires of net hop_open do not join its pins)

check-fault-slvt:
	$(call expect_fault,slvt,scripts/check_slvt.py --netlist $(CHECK_CASES)/slvt_heavy.v \
	  --platform $(CHECK_PLATFORM),CHECK slvt_share FAIL 33.33% of 9 standard cells)

check-fault-reset-x:
	$(call expect_fault,reset_x,scripts/check_reset_x.py --netlist $(CHECK_CASES)/reset_unknown_ready.v \
	  --platform $(CHECK_PLATFORM) --simulator "$(SIMULATE)" --work $(CHECKS_BUILD)/faults/reset_x,\
	  CHECK reset_x_netlist FAIL unknown after reset: pred_ready)

# the judge of listed misses: a failing check that no row lists, and a listed check that passes
check-fault-listed-unlisted:
	$(call expect_fault,listed_unlisted,scripts/listed_misses.py --log $(CHECK_CASES)/listed_fail.log --status 1 \
	  --pending $(CHECK_CASES)/listed_pending,JUDGE FAIL slvt_share fails and signoff/pending does not list it)

check-fault-listed-stale:
	$(call expect_fault,listed_stale,scripts/listed_misses.py --log $(CHECK_CASES)/listed_pass.log --status 0 \
	  --pending $(CHECK_CASES)/listed_pending,JUDGE FAIL bus_hops passes and signoff/pending still lists it)

check-fault-listed-unrun:
	$(call expect_fault,listed_unrun,scripts/listed_misses.py --log $(CHECK_CASES)/listed_unrun.log --status 1 \
	  --pending $(CHECK_CASES)/listed_pending,JUDGE FAIL bus_hops could not run)
