SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/lane_aggregator.toml

# a stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hash of what it lists differs
STAMPS := build/stamps
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@new=$$$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	  old=$$$$(cat $$@ 2>/dev/null || true); \
	  if [ "$$$$new" != "$$$$old" ]; then echo $$$$new > $$@; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make test       the checks that CI runs (about 20 minutes)"
	@echo "make sim        every bench run in the simulator"
	@echo "make synth      synthesis"
	@echo "make place      floorplan, power grid, scan and global placement"
	@echo "make signoff    every stage to GDS, then the sign-off command and own checks"
	@echo "make model      the protocol models (outside CI)"

include tools/tools.mk
-include flow/flow.mk
-include murphi/model.mk
include checks/checks.mk
