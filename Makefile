# Duckweed-INA build, checks and sign-off

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: ci test model signoff

# Checks run on every landing
ci test:
	bash scripts/ci_checks.sh

# Protocol models (outside CI)
model:
	$(MAKE) -C model

include flow/flow.mk

# Project checks beside the sign-off command, on the final views
CHECKS_DIR ?= build/checks
TOP_VIEWS ?= build/duckweed
STAGE_VIEWS ?= build/duckweed_stage
CHECK_MODES ?= func shift capture mbist tap
CHECK_CORNERS ?= SS FF
STA := sta -no_init -no_splash -exit -threads $(THREADS)
FINAL_VIEWS := TOP_NETLIST=$(TOP_VIEWS)/final.v STAGE_NETLIST=$(STAGE_VIEWS)/final.v \
  TOP_SPEF=$(TOP_VIEWS)/final.spef STAGE_SPEF=$(STAGE_VIEWS)/final.spef

# The final views come from flow/flow.mk, which ends at detailed placement for now, so
# this target fails until the routed databases exist.
signoff:
	@status=0; \
	signoff run signoff/duckweed_stage.toml -j $(THREADS) || status=1; \
	signoff run signoff/duckweed.toml -j $(THREADS) || status=1; \
	python3 scripts/reset_sim.py --level duckweed_stage --netlist $(STAGE_VIEWS)/final.v \
	  --work $(CHECKS_DIR)/reset/duckweed_stage || status=1; \
	python3 scripts/reset_sim.py --level duckweed --netlist $(TOP_VIEWS)/final.v \
	  --stage-netlist $(STAGE_VIEWS)/final.v --work $(CHECKS_DIR)/reset/duckweed || status=1; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    for check in flat_timing clock_slew; do \
	      env $(FINAL_VIEWS) MODE=$$mode CORNER=$$corner WORK_DIR=$(CHECKS_DIR)/$$check \
	        timeout 3600 $(STA) scripts/$$check.tcl || status=1; \
	    done; \
	  done; \
	done; \
	env STAGE_DATABASE=$(STAGE_VIEWS)/final.odb TOP_DATABASE=$(TOP_VIEWS)/final.odb \
	  openroad -no_init -no_splash -exit scripts/count_cells.tcl || status=1; \
	exit $$status
