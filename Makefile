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

.PHONY: synth floorplan place image early cts route eco clean-flow FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
image: $(FLOW_DIR)/place.png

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

# picture of the placed layout
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/image.tcl
	$(call run_stage,picture,$(FLOW_DIR)/image.log,FLOW_DEF=$(FLOW_DIR)/place.def FLOW_IMAGE=$@ $(DRAW) flow/image.tcl)

# constraints and taps of the placed layout against the specification's limits
early: $(FLOW_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff_early

cts route eco:
	@echo "make $@: this stage of the flow is not written yet" >&2
	@exit 1

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
