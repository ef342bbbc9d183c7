# equivalence of the netlists to the RTL
# Include it after the Makefile has named the design, its RTL and its build folders.

EQCHECK ?= eqcheck
EQUIV_DIR = $(BUILD)/equiv
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200

# slow-corner libraries of synthesis, macros last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES = $(foreach vt,RVT LVT SLVT,\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32,$(EQUIV_LIB_DIR)/$(macro).lib)

.PHONY: equiv-synth equiv-place equiv-final

# one proof: check name, command that writes in/net.v, extra job line
# The checker refuses inputs in its working folder and paths through a symbolic link, so every check runs in the
# real path of its own folder, with the reference, netlist and stages in in/ below it. Exit 2 (no answer) can hide
# a real difference, so only exit 0 passes.
define prove
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@echo "equivalence $(1): reference, log in $(EQUIV_DIR)/$(1)/ref.log"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBRARIES)) --threads $(EQUIV_THREADS) \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/findings.txt $(RTL) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/$(1)/in/stages
	@$(2)
	@sed -e 's/@TOP@/$(TOP)/' -e 's/@THREADS@/$(EQUIV_THREADS)/' -e 's/@BUDGET@/$(EQUIV_BUDGET)/' tools/equiv.yaml \
	  > $(EQUIV_DIR)/$(1)/job.yaml
	@printf "  - '%s'\n" $(EQUIV_LIBRARIES) >> $(EQUIV_DIR)/$(1)/job.yaml
	$(if $(3),@echo '$(3)' >> $(EQUIV_DIR)/$(1)/job.yaml)
	@echo "equivalence $(1): proof, log in $(EQUIV_DIR)/$(1)/eqcheck.out"
	@cd "$$(realpath $(EQUIV_DIR)/$(1))" || exit 1; \
	  start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -h 'Verdict' eqcheck.out | sed 's/^.*Verdict/Verdict/'; \
	  if [ $$status -ne 0 ]; then tail -12 eqcheck.out; exit 1; fi
endef

# synthesized netlist
equiv-synth: $(NETLIST)
	$(call prove,synth,cp $(NETLIST) $(EQUIV_DIR)/synth/in/net.v)

# scan-stitched netlist of the placed layout
# In functional mode scan_en is 0, and the scan outputs are compared as the constant that the AND gates give them.
EQUIV_PLACE_NETLIST = EQUIV_LAYOUT=$(FLOW_DIR)/place.odb EQUIV_NETLIST=$(EQUIV_DIR)/place/in/net.v \
  $(LAYPNR) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/place/netlist.log 2>&1

equiv-place: $(FLOW_DIR)/place.odb
	$(call prove,place,$(EQUIV_PLACE_NETLIST),constants: {scan_en: 0})

# last netlist of the flow, routed and without taps and fill
equiv-final: $(FLOW_DIR)/final.odb
	$(call prove,final,cp $(FLOW_DIR)/final.v $(EQUIV_DIR)/final/in/net.v,constants: {scan_en: 0})
