# analysis of a layout for the run records: east-west demand over the ring rows and hold buffers by path class

DEMAND_DIR ?= $(BUILD)/demand
HOLD_DIR ?= $(BUILD)/hold_classes

.PHONY: demand hold-classes

demand:
	mkdir -p $(DEMAND_DIR)
	for stage in groute route; do \
	  FLOW_BUILD=$(FLOW_DIR) FLOW_STAGE=$$stage FLOW_DEMAND=$(DEMAND_DIR) $(LAYOUT) scripts/ring_demand.tcl \
	    > $(DEMAND_DIR)/$$stage.log 2>&1 || { tail -20 $(DEMAND_DIR)/$$stage.log; exit 1; }; \
	done
	python3 -B scripts/ring_demand.py --demand $(DEMAND_DIR) --placed $(FLOW_DIR)/place.def \
	  --routed $(FLOW_DIR)/route.def --platform $(PLATFORM) --out $(DEMAND_DIR)/demand.rst

hold-classes:
	mkdir -p $(HOLD_DIR)
	for stage in final cts; do \
	  FLOW_BUILD=$(FLOW_DIR) HOLD_STAGE=$$stage HOLD_TABLE=$(HOLD_DIR)/$$stage.tsv $(LAYOUT) scripts/hold_classes.tcl \
	    > $(HOLD_DIR)/$$stage.log 2>&1 || { tail -20 $(HOLD_DIR)/$$stage.log; exit 1; }; \
	done
	python3 -B scripts/hold_classes.py $(HOLD_DIR)/final.tsv $(HOLD_DIR)/cts.tsv > $(HOLD_DIR)/classes.rst
