# Duckweed-INA build, checks and sign-off

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: ci test model signoff handoff checks checks-eco bumps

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
TOP_FLOORPLAN ?= $(TOP_VIEWS)/2_floorplan.odb
TOP_GRID ?= $(TOP_VIEWS)/3_pdn.odb
ECO_VIEWS := build/duckweed_eco
CHECK_MODES ?= func shift capture mbist tap
CHECK_CORNERS ?= SS FF
STA := sta -no_init -no_splash -exit -threads $(THREADS)
# flow.mk exports LEVEL and SDC_FILE for its own steps, so the checks name the top
# themselves and take each mode's SDC
FINAL_VIEWS := LEVEL=duckweed SDC_FILE= TOP_NETLIST=$(TOP_VIEWS)/final.v STAGE_NETLIST=$(STAGE_VIEWS)/final.v \
  TOP_SPEF=$(TOP_VIEWS)/final.spef STAGE_SPEF=$(STAGE_VIEWS)/final.spef

# Every level to GDS, the functional patch of release 1.2 on the routed top, then the
# sign-off command on all three and the project's checks on the patched top's views. The
# stage's views and GDS come in through the top's prerequisites.
OPENROAD_SCRIPT := openroad -no_init -no_splash -exit -threads $(THREADS)
SCAN_CHECKS := $(CHECKS_DIR)/scan

signoff:
	$(MAKE) -f flow/flow.mk LEVEL=duckweed_stage finish gds views timing
	@# The stage's sign-off runs beside the top's flow, the top's beside the patch, and the
	@# project's checks beside the patched top's sign-off, each into a log that is printed
	@# when it ends. The top's IR check takes the stages' power from the stage's sign-off
	@# report, so the top's sign-off waits for the stage's.
	@mkdir -p $(BUILD_ROOT)/logs; status=0; \
	signoff run signoff/duckweed_stage.toml -j $(THREADS) > $(BUILD_ROOT)/logs/signoff_duckweed_stage.log 2>&1 & \
	stage_signoff=$$!; \
	$(MAKE) -f flow/flow.mk LEVEL=duckweed finish gds timing route-image $(TOP_VIEWS)/views/duckweed.chains; \
	top_flow=$$?; \
	wait $$stage_signoff || status=1; \
	cat $(BUILD_ROOT)/logs/signoff_duckweed_stage.log; \
	if [ $$top_flow != 0 ]; then \
	  exit 1; \
	fi; \
	signoff run signoff/duckweed.toml -j $(THREADS) > $(BUILD_ROOT)/logs/signoff_duckweed.log 2>&1 & \
	top_signoff=$$!; \
	$(MAKE) -f flow/patch.mk patch; \
	patch_flow=$$?; \
	wait $$top_signoff || status=1; \
	cat $(BUILD_ROOT)/logs/signoff_duckweed.log; \
	if [ $$patch_flow != 0 ]; then \
	  status=1; \
	else \
	  $(MAKE) checks-eco > $(BUILD_ROOT)/logs/checks.log 2>&1 & \
	  checks=$$!; \
	  signoff run signoff/duckweed_eco.toml -j $(THREADS) || status=1; \
	  wait $$checks || status=1; \
	  cat $(BUILD_ROOT)/logs/checks.log; \
	fi; \
	exit $$status

# Hand-off views of the signed-off databases, with a manifest: release 1.2's patched top
# and the stage. The views come from the flow's own targets. The finish step's inputs are
# taken as old, so that make rebuilds a view older than its database but never the
# database itself, and a missing database file stops the target before make could finish
# the layout again.
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= $(ECO_VIEWS)
HANDOFF_ROOT := $(patsubst %/,%,$(dir $(HANDOFF_TOP)))
HANDOFF_DATABASE := final.odb final.def final.v final.spef final.lefs

handoff:
	@rm -f $(HANDOFF_DIR)/MANIFEST
	@test "$(notdir $(HANDOFF_TOP))" = duckweed_eco -a "$(realpath $(STAGE_VIEWS))" = "$(realpath $(HANDOFF_ROOT)/duckweed_stage)" || \
	  { echo "FAIL handoff: the flow reads the stage beside the top, so STAGE_VIEWS must be $(HANDOFF_ROOT)/duckweed_stage"; exit 1; }
	@for file in $(addprefix $(STAGE_VIEWS)/,$(HANDOFF_DATABASE)) $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_DATABASE)); do \
	  test -f $$file || { echo "FAIL handoff: no $$file"; exit 1; }; \
	done
	$(MAKE) -f flow/flow.mk LEVEL=duckweed_stage BUILD_ROOT=$(HANDOFF_ROOT) -o $(STAGE_VIEWS)/9_eco3.odb -o flow/finish.tcl views
	$(MAKE) -f flow/patch.mk BUILD_ROOT=$(HANDOFF_ROOT) -o $(HANDOFF_TOP)/15_scan_enable.odb -o flow/finish.tcl \
	  -o $(STAGE_VIEWS)/views/duckweed_stage.chains patch-views
	$(PYTHON_EXE) scripts/handoff.py --top $(HANDOFF_TOP) --stage $(STAGE_VIEWS) --out $(HANDOFF_DIR)

# The project's own checks on the final views
checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	env DATABASE=$(TOP_GRID) OUTPUT=$(CHECKS_DIR)/duckweed.bumps.toml \
	  $(OPENROAD_SCRIPT) scripts/bump_sources.tcl && \
	  tail -n +2 signoff/duckweed.bumps.toml | cmp -s - <(tail -n +2 $(CHECKS_DIR)/duckweed.bumps.toml) || \
	  { echo "FAIL signoff/duckweed.bumps.toml differs from the grid: run make bumps"; status=1; }; \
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
	  $(OPENROAD_SCRIPT) scripts/count_cells.tcl || status=1; \
	$(PYTHON_EXE) scripts/layout_rules.py --gds $(STAGE_VIEWS)/final.gds --top duckweed_stage \
	  --report $(CHECKS_DIR)/layout_rules_duckweed_stage.rpt --threads $(THREADS) || status=1; \
	$(PYTHON_EXE) scripts/layout_rules.py --gds $(TOP_VIEWS)/final.gds --top duckweed \
	  --report $(CHECKS_DIR)/layout_rules_duckweed.rpt --threads $(THREADS) || status=1; \
	env SCAN_DB=$(STAGE_VIEWS)/final.odb $(OPENROAD_SCRIPT) scripts/check_scan.tcl || status=1; \
	env SCAN_DB=$(TOP_VIEWS)/final.odb SCAN_BLOCK_MAPS="duckweed_stage $(STAGE_VIEWS)/views/duckweed_stage.chains" \
	  $(OPENROAD_SCRIPT) scripts/check_scan.tcl || status=1; \
	env DATABASE=$(STAGE_VIEWS)/final.odb FLOORPLAN_DATABASE=$(STAGE_VIEWS)/2_floorplan.odb \
	  $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl || status=1; \
	env DATABASE=$(TOP_VIEWS)/final.odb FLOORPLAN_DATABASE=$(TOP_FLOORPLAN) \
	  $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl || status=1; \
	env SCAN_DB=$(TOP_VIEWS)/final.odb SCAN_BLOCK_DBS="duckweed_stage $(STAGE_VIEWS)/final.odb" \
	  $(OPENROAD_SCRIPT) scripts/scan_wirelength.tcl || status=1; \
	python3 tests/scan/shift.py --netlist $(STAGE_VIEWS)/final.v --chain-map $(STAGE_VIEWS)/views/duckweed_stage.chains \
	  --work $(SCAN_CHECKS)/shift_stage || status=1; \
	python3 tests/scan/shift.py --netlist $(TOP_VIEWS)/final.v --block-netlist $(STAGE_VIEWS)/final.v \
	  --chain-map $(TOP_VIEWS)/views/duckweed.chains --work $(SCAN_CHECKS)/shift_top || status=1; \
	for run in scan runbist tap; do \
	  python3 tests/gate/gatesim.py --netlist $(TOP_VIEWS)/final.v --stage-netlist $(STAGE_VIEWS)/final.v \
	    --chain-map $(TOP_VIEWS)/views/duckweed.chains --work $(CHECKS_DIR)/gate --run $$run || status=1; \
	done; \
	python3 tests/scan/observe.py --netlist $(STAGE_VIEWS)/final.v --chain-map $(STAGE_VIEWS)/views/duckweed_stage.chains \
	  --net "gen_lane_pair[1].u_lane_pair.u_sum_memory.data[5]" \
	  --expect "gen_lane_pair[1].u_lane_pair.u_sum_memory.observation[5]" --work $(SCAN_CHECKS)/observe || status=1; \
	python3 tests/mbist/backgrounds.py --work $(CHECKS_DIR)/backgrounds || status=1; \
	python3 tests/proofs/adder_terms.py --work $(CHECKS_DIR)/adder_terms || status=1; \
	exit $$status

# The same checks on the patched top, whose floorplan and grid are the base's, and the
# frozen check's exceptions against the cone step's list
checks-eco:
	@status=0; \
	cmp -s signoff/duckweed_eco.except.toml $(ECO_VIEWS)/10_cones.except.toml || \
	  { echo "FAIL signoff/duckweed_eco.except.toml differs from the cone step's: run make -f flow/patch.mk patch-except"; status=1; }; \
	$(MAKE) checks TOP_VIEWS=$(ECO_VIEWS) CHECKS_DIR=build/checks_eco TOP_FLOORPLAN=build/duckweed/2_floorplan.odb \
	  TOP_GRID=build/duckweed/3_pdn.odb || status=1; \
	exit $$status

# Supply sources for the top's IR-drop check, from its power grid
bumps:
	$(MAKE) -f flow/flow.mk LEVEL=duckweed pdn
	env DATABASE=$(TOP_VIEWS)/3_pdn.odb OUTPUT=signoff/duckweed.bumps.toml $(OPENROAD_SCRIPT) scripts/bump_sources.tcl
