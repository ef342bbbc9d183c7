include tools/flow.mk

export FLOW_HOME ?= /opt/orfs/flow

TOP := quailfinch_md
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/$(TOP).v
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
LAYOUT_SETUP := flow/setup.tcl tools/flow.mk

HANDOFF_DIR := $(BUILD)/handoff
TIMING_VIEWS := $(foreach corner,slow fast,$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)
ECO_DIR := $(FLOW_DIR)/eco

.PHONY: synth floorplan place image early cts groute route final gds images handoff readback eco clean-flow FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
image: $(FLOW_DIR)/place.png
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
images: $(FLOW_DIR)/place.png $(FLOW_DIR)/final.png
handoff: $(TIMING_VIEWS) $(HANDOFF_DIR)/$(TOP).gds
readback: $(foreach view,slow fast shift_slow shift_fast lef,$(HANDOFF_DIR)/readback_$(view).log)
eco: $(ECO_DIR)/final.odb

# content stamps
# A stamp holds the hashes of its stage's inputs and is rewritten only when one of them changes, so a stage reruns
# on new content and not on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs one stage into its log, and shows the end of the log if the stage fails
define run_stage
	@echo "$(1): log in $(2)"
	@$(3) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# synthesis
$(SYNTH_DIR)/synth.stamp: $(RTL) constraints/func.sdc tools/synth.tcl tools/flow.mk FORCE
	$(stamp)

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	$(call run_stage,synthesis,$(SYNTH_DIR)/synth.log,$(SYNTHESIZE) $@ $(SYNTH_DIR) constraints/func.sdc $(RTL))

# floorplan, scan swap and power grid
$(FLOW_DIR)/floorplan.stamp: $(NETLIST) $(CONSTRAINTS) $(LAYOUT_SETUP) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl FORCE
	$(stamp)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(FLOW_DIR)/floorplan.log,FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) $(LAYOUT) flow/floorplan.tcl)

# placement and scan stitching
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.odb $(CONSTRAINTS) $(LAYOUT_SETUP) flow/place.tcl flow/scan.tcl FORCE
	$(stamp)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,placement,$(FLOW_DIR)/place.log,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/place.tcl)

# pictures of the placed and the routed layout
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/image.tcl
	$(call run_stage,picture,$(FLOW_DIR)/image.log,FLOW_DEF=$(FLOW_DIR)/place.def FLOW_IMAGE=$@ $(DRAW) flow/image.tcl)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/image.tcl
	$(call run_stage,picture,$(FLOW_DIR)/final_image.log,FLOW_DEF=$(FLOW_DIR)/final.def FLOW_IMAGE=$@ $(DRAW) flow/image.tcl)

# clock trees, the SRAM clock branch and repair at both corners
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb $(CONSTRAINTS) $(LAYOUT_SETUP) flow/cts.tcl tools/route_hooks.tcl FORCE
	$(stamp)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,clock tree,$(FLOW_DIR)/cts.log,FLOW_BUILD=$(FLOW_DIR) \
	  FLOW_ROUTE_HOOKS=tools/route_hooks.tcl $(LAYOUT) flow/cts.tcl)

# global route and its repair
$(FLOW_DIR)/groute.stamp: $(FLOW_DIR)/cts.odb $(CONSTRAINTS) $(LAYOUT_SETUP) flow/groute.tcl flow/scan.tcl flow/ports.tcl \
  tools/route_hooks.tcl FORCE
	$(stamp)

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.stamp
	$(call run_stage,global route,$(FLOW_DIR)/groute.log,FLOW_BUILD=$(FLOW_DIR) \
	  FLOW_ROUTE_HOOKS=tools/route_hooks.tcl $(LAYOUT) flow/groute.tcl)

# detailed route
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/groute.odb $(CONSTRAINTS) $(LAYOUT_SETUP) flow/route.tcl tools/route_hooks.tcl FORCE
	$(stamp)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,detailed route,$(FLOW_DIR)/route.log,FLOW_BUILD=$(FLOW_DIR) \
	  FLOW_ROUTE_HOOKS=tools/route_hooks.tcl $(LAYOUT) flow/route.tcl)

# fill, supplies, the final database, DEF, netlist and parasitics
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/route.odb $(CONSTRAINTS) $(LAYOUT_SETUP) flow/finish.tcl FORCE
	$(stamp)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	$(call run_stage,finish,$(FLOW_DIR)/final.log,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) flow/finish.tcl)

# GDS
# The cells' own layouts are merged in as instances; the SRAM macros have none and stay black boxes.
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32,$(PLATFORM)/lef/$(macro).lef)
STREAM_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/merge_gds.py
	$(call run_stage,gds,$(FLOW_DIR)/gds.log,$(STREAM) --def $(FLOW_DIR)/final.def \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_CELLS) --allow-empty '^fakeram' --out $@)

# hand-off views
# Each corner's timing views of both modes and its parasitics come from a session that has read that corner alone.
# The slow session also writes the abstract, the netlist and the constraints of both modes.
define view_session
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,views $(1),$(HANDOFF_DIR)/$(1).log,FLOW_BUILD=$(FLOW_DIR) FLOW_CORNER=$(1) \
	  FLOW_HANDOFF=$(HANDOFF_DIR) $(LAYOUT) flow/handoff.tcl)
endef

VIEW_INPUTS := $(FLOW_DIR)/final.odb $(CONSTRAINTS) $(LAYOUT_SETUP) flow/handoff.tcl

$(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_shift_slow.lib &: $(VIEW_INPUTS)
	$(call view_session,slow)

$(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP)_shift_fast.lib &: $(VIEW_INPUTS)
	$(call view_session,fast)

# each view read back in a session of its own
# The log is the target, so a failed read-back moves its log aside and runs again at the next call.
$(HANDOFF_DIR)/readback_%.log: $(TIMING_VIEWS) flow/readback.tcl
	@echo "read back $*: log in $@"
	@FLOW_HANDOFF=$(HANDOFF_DIR) FLOW_VIEW=$* FLOW_HOME=$(FLOW_HOME) $(LAYOUT) flow/readback.tcl > $@ 2>&1 || \
	  { tail -30 $@; mv $@ $@.failed; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ECO on the routed database
# Repair rounds with sign-off's parasitics, routed incrementally into a database of its own.
ECO_PARASITICS ?= $(BUILD)/signoff_slack/parasitics

$(ECO_DIR)/final.odb: $(FLOW_DIR)/final.odb $(CONSTRAINTS) $(LAYOUT_SETUP) flow/eco.tcl flow/scan.tcl flow/ports.tcl
	@mkdir -p $(ECO_DIR)
	$(call run_stage,eco,$(ECO_DIR)/eco.log,FLOW_BUILD=$(FLOW_DIR) FLOW_ECO=$(ECO_DIR) \
	  FLOW_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) flow/eco.tcl)

# constraints and taps of the placed layout against the specification's limits
early: $(FLOW_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff_early

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(HANDOFF_DIR)

# equivalence, the project's own checks and the checks of every landing
include tools/equiv.mk
include scripts/checks.mk
include scripts/ci.mk
include scripts/signoff.mk
include tools/analysis.mk
