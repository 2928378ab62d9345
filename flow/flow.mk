# Physical flow through placement for one level, from the project's root:
#   make -f flow/flow.mk LEVEL=duckweed_stage place

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

LEVEL ?= duckweed_stage
THREADS ?= 4
BUILD_ROOT ?= build
OUT := $(BUILD_ROOT)/$(LEVEL)

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PACKAGE_FILE ?= rtl/duckweed_pkg.sv

# Constraints, one file a level, so that a sub-make for the stage keeps its own
SDC_duckweed_stage ?= sdc/duckweed_stage.func.sdc
SDC_duckweed ?= sdc/duckweed.func.sdc
SDC_FILE := $(SDC_$(LEVEL))

# Synthesis maps for the core clock. The lane loop needs the delay-oriented ABC script.
CLOCK_PERIOD_PS ?= 941
ABC_SCRIPT ?= $(FLOW_DIR)/abc_delay.script

# The top's regions are sized at 50% utilisation, and it places ten points above that.
# The stage places ten points above its cells' share of the rows.
ifeq ($(LEVEL),duckweed)
ROLE := top
BLOCKS := duckweed_stage
TOP_ROUTING_LAYER := M7
PLACE_DENSITY := 0.60
MAX_WIRE_LENGTH := 120
PORT_INPUT_BUFFER := HB4xp67_ASAP7_75t_R
HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT := 50
GLOBAL_ROUTE_ADJUSTMENT := 0.10
GLOBAL_ROUTE_REPAIR := 0
ECO_SETUP_MARGIN := 2
REGISTER_POLARITY := 0
CLOCK_GATE_CELL := ICGx4_ASAP7_75t_R
TAP_MODE := 1
SCAN_INPUT_HOLD := 1
else ifeq ($(LEVEL),duckweed_stage)
ROLE := stage
BLOCKS :=
TOP_ROUTING_LAYER := M6
PLACE_DENSITY :=
MAX_WIRE_LENGTH :=
PORT_INPUT_BUFFER :=
HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT := 20
GLOBAL_ROUTE_ADJUSTMENT := 0.15
GLOBAL_ROUTE_REPAIR := 1
ECO_SETUP_MARGIN := 7
REGISTER_POLARITY := 1
CLOCK_GATE_CELL :=
TAP_MODE := 0
SCAN_INPUT_HOLD := 0
else
$(error LEVEL must be duckweed_stage or duckweed)
endif

# Scan links between clock gates' branches are charged this many um when chains are
# ordered (flow/scan_stitch.tcl, Clock domains)
SCAN_DOMAIN_PENALTY ?= 2

# A block's abstract and its timing views at SS, FF and TT (the last for sign-off only)
VIEW_SUFFIXES := .lef .ss.lib .ff.lib .tt.lib
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(addprefix $(BUILD_ROOT)/$(block)/$(block),$(VIEW_SUFFIXES)))

export LEVEL THREADS RTL_FILES PACKAGE_FILE SDC_FILE CLOCK_PERIOD_PS ABC_SCRIPT BLOCKS TOP_ROUTING_LAYER PLACE_DENSITY MAX_WIRE_LENGTH HOLD_DELAY_CELLS \
  HOLD_BUFFER_PERCENT SCAN_DOMAIN_PENALTY GLOBAL_ROUTE_ADJUSTMENT GLOBAL_ROUTE_REPAIR ECO_SETUP_MARGIN PORT_INPUT_BUFFER CLOCK_GATE_CELL TAP_MODE \
  SCAN_INPUT_HOLD
export BUILD_DIR := $(OUT)
export OUT_DIR := $(OUT)
export BLACKBOX_MODULES := $(BLOCKS)
export CORNERS := SS FF
$(foreach block,$(BLOCKS),$(eval export BLOCK_DIR_$(block) := $(BUILD_ROOT)/$(block)))

# Each step logs to logs/STEP.log and its wall time to logs/STEP.time
define run_step
	@mkdir -p $(OUT)/logs
	@echo "$(LEVEL): $(1)"
	@/usr/bin/time -f "%e" -o $(OUT)/logs/$(1).time $(2) > $(OUT)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(OUT)/logs/$(1).log; echo "$(LEVEL): $(1) failed, see $(OUT)/logs/$(1).log"; exit 1; }
endef
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn scan gpl stitch repair dpl place congestion image abstract times clean

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
scan: $(OUT)/4_scan.odb
gpl: $(OUT)/5_gpl.odb
stitch: $(OUT)/5_stitch.odb
repair: $(OUT)/5_repair.odb
dpl place: $(OUT)/6_dpl.odb
congestion: $(OUT)/reports/congestion.rpt
image: $(OUT)/reports/6_dpl.png
abstract: $(addprefix $(OUT)/$(LEVEL),$(VIEW_SUFFIXES))

# Register polarity
# REGISTER_POLARITY = 1 stores registers inverted where that spares a Q inverter, under
# names of their own (flow/synth.tcl). The pass is built against the Yosys on the path.
# Only the stage uses it (the level settings above). The top with its registers stored
# inverted routed at -35.1 ps of setup before its ECO, on the bitmap check's flag paths,
# and finished at -35.5 ps; with release 1.0's polarity the same flow routed it at
# +9.0 ps.
export REGISTER_POLARITY
POLARITY_PASS := $(if $(filter 1,$(REGISTER_POLARITY)),$(OUT)/register_polarity.so)

$(OUT)/register_polarity.so: $(FLOW_DIR)/register_polarity.cc
	$(call run_step,register_polarity,yosys-config --build $@ $<)

# Synthesis reads every RTL file, and the netlist is replaced only when it changes, so
# that an edit to the top's RTL does not rerun the stage's layout.
$(OUT)/1_synth.stamp: $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/platform.tcl $(ABC_SCRIPT) $(POLARITY_PASS)
	$(call run_step,1_synth,yosys -c $(FLOW_DIR)/synth.tcl)
	@cmp -s $(OUT)/1_synth.new.v $(OUT)/1_synth.v || mv $(OUT)/1_synth.new.v $(OUT)/1_synth.v
	@rm -f $(OUT)/1_synth.new.v
	@touch $@

$(OUT)/1_synth.v: $(OUT)/1_synth.stamp
	@test -f $@

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(SDC_FILE) $(BLOCK_VIEWS) $(FLOW_DIR)/floorplan_$(ROLE).tcl $(FLOW_DIR)/common.tcl
	$(call run_step,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan_$(ROLE).tcl)

$(OUT)/3_pdn.odb: $(OUT)/2_floorplan.odb $(FLOW_DIR)/pdn_$(ROLE).tcl
	$(call run_step,3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn_$(ROLE).tcl)

$(OUT)/4_scan.odb: $(OUT)/3_pdn.odb $(FLOW_DIR)/scan.tcl
	$(call run_step,4_scan,$(OPENROAD) $(FLOW_DIR)/scan.tcl)

$(OUT)/5_gpl.odb: $(OUT)/4_scan.odb $(FLOW_DIR)/global_place.tcl
	$(call run_step,5_gpl,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

# Chains are ordered by placement, so they are stitched after global placement
$(OUT)/5_stitch.odb: $(OUT)/5_gpl.odb $(FLOW_DIR)/scan_stitch.tcl $(BLOCK_VIEWS)
	$(call run_step,5_stitch,$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl)

$(OUT)/5_repair.odb: $(OUT)/5_stitch.odb $(FLOW_DIR)/repair.tcl
	$(call run_step,5_repair,$(OPENROAD) $(FLOW_DIR)/repair.tcl)

$(OUT)/6_dpl.odb: $(OUT)/5_repair.odb $(FLOW_DIR)/detail_place.tcl
	$(call run_step,6_dpl,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)

$(OUT)/reports/congestion.rpt: $(OUT)/6_dpl.odb $(FLOW_DIR)/congestion.tcl
	$(call run_step,congestion,$(OPENROAD) $(FLOW_DIR)/congestion.tcl)

$(OUT)/reports/6_dpl.png: $(OUT)/6_dpl.odb $(FLOW_DIR)/image.tcl $(FLOW_DIR)/image.py
	$(call run_step,image_def,$(OPENROAD) $(FLOW_DIR)/image.tcl)
	$(call run_step,image,env PICTURE_DEF=$(OUT)/6_dpl.def PICTURE_LEFS=$(OUT)/6_dpl.lefs PICTURE=$@ \
	  timeout 600 $(PYTHON_EXE) $(FLOW_DIR)/image.py)

# Abstract of the placed block: LEF, and one timing view a corner, each written in a
# session that holds that corner alone
$(OUT)/$(LEVEL).lef: $(OUT)/6_dpl.odb $(FLOW_DIR)/abstract.tcl
	$(call run_step,abstract_lef,env VIEW=lef $(OPENROAD) $(FLOW_DIR)/abstract.tcl)

$(OUT)/$(LEVEL).ss.lib: $(OUT)/6_dpl.odb $(FLOW_DIR)/abstract.tcl
	$(call run_step,abstract_ss,env VIEW=liberty CORNERS=SS $(OPENROAD) $(FLOW_DIR)/abstract.tcl)

$(OUT)/$(LEVEL).ff.lib: $(OUT)/6_dpl.odb $(FLOW_DIR)/abstract.tcl
	$(call run_step,abstract_ff,env VIEW=liberty CORNERS=FF $(OPENROAD) $(FLOW_DIR)/abstract.tcl)

$(OUT)/$(LEVEL).tt.lib: $(OUT)/6_dpl.odb $(FLOW_DIR)/abstract.tcl
	$(call run_step,abstract_tt,env VIEW=liberty CORNERS=TT $(OPENROAD) $(FLOW_DIR)/abstract.tcl)

# A hardened block's views come from its own run
define block_views
$(addprefix $(BUILD_ROOT)/$(1)/$(1),$(VIEW_SUFFIXES)) &: FORCE
	$$(MAKE) -f $(FLOW_DIR)/flow.mk LEVEL=$(1) abstract
endef
$(foreach block,$(BLOCKS),$(eval $(call block_views,$(block))))
FORCE:

times:
	@for step in 1_synth 2_floorplan 3_pdn 4_scan 5_gpl 5_stitch 5_repair 6_dpl congestion image_def image abstract_lef abstract_ss abstract_ff abstract_tt; do \
	  test -f $(OUT)/logs/$$step.time && printf "%-14s %8s s\n" $$step "$$(tail -n 1 $(OUT)/logs/$$step.time)"; \
	done; true

clean:
	rm -rf $(OUT)

include $(FLOW_DIR)/route.mk
