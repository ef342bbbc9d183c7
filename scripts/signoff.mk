# the whole sign-off of the level from a clean build, then the project's own checks

SIGNOFF_JOBS ?= 4
# --record rewrites runs/signoff.csv from this run, once a new layout is adopted
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-clean signoff-run

signoff: signoff-clean
	$(MAKE) gds images
	$(MAKE) signoff-run
	$(MAKE) checks
	./scripts/sim16.sh $(BUILD)/sim16

signoff-clean:
	$(MAKE) clean-flow

# one run at a time: at this size the command takes most of the machine's memory
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
