# Functional patch of the routed top (release 1.2), from the project's root:
#   make -f flow/patch.mk patch

LEVEL := duckweed
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

BASE := $(OUT)
PATCH_OUT := $(BUILD_ROOT)/duckweed_eco
PATCH_SOURCE := $(BUILD_ROOT)/eco/source
PATCH_FILE := eco/release_1_2.patch
PATCH_RTL := $(addprefix $(PATCH_SOURCE)/,$(RTL_FILES))
PATCH_ENV := env BUILD_DIR=$(PATCH_OUT) OUT_DIR=$(PATCH_OUT) BLOCK_DIR_duckweed_stage=$(BUILD_ROOT)/duckweed_stage/views
PATCH_OPENROAD := $(PATCH_ENV) $(OPENROAD)
LIBERTY_FILES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*))

define patch_step
	@mkdir -p $(PATCH_OUT)/logs
	@echo "duckweed_eco: $(1)"
	@/usr/bin/time -f "%e" -o $(PATCH_OUT)/logs/$(1).time $(2) > $(PATCH_OUT)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(PATCH_OUT)/logs/$(1).log; echo "duckweed_eco: $(1) failed, see $(PATCH_OUT)/logs/$(1).log"; exit 1; }
endef

.PHONY: patch patch-source patch-synth patch-except patch-views patch-timing patch-times

patch: $(PATCH_OUT)/final.gds patch-views patch-timing $(PATCH_OUT)/reports/final.png $(PATCH_OUT)/reports/patch_cells.png
patch-source: $(PATCH_SOURCE)/applied
patch-synth: $(PATCH_OUT)/1_synth.v

# Patched sources
# The patch applies to a copy of the RTL, the bench, the reference model and the memory
# models, and must apply exactly.
$(PATCH_SOURCE)/applied: $(PATCH_FILE) $(RTL_FILES) $(wildcard tb/* model/* sim/*)
	@rm -rf $(PATCH_SOURCE)
	@mkdir -p $(PATCH_SOURCE)
	@cp -r rtl tb model sim $(PATCH_SOURCE)/
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(PATCH_SOURCE) < $(PATCH_FILE)
	@touch $@

# Synthesis of the patched RTL with the base's settings
$(PATCH_OUT)/1_synth.v: $(PATCH_SOURCE)/applied $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/platform.tcl $(ABC_SCRIPT)
	$(call patch_step,1_synth,$(PATCH_ENV) RTL_FILES="$(PATCH_RTL)" yosys -c $(FLOW_DIR)/synth.tcl)
	@mv $(PATCH_OUT)/1_synth.new.v $@

$(PATCH_OUT)/%_synth.json: $(PATCH_OUT)/%_synth.v
	$(call patch_step,$*_json,yosys -q -p "read_verilog $<; write_json $@")

$(PATCH_OUT)/base_synth.v: $(BASE)/1_synth.v
	@mkdir -p $(PATCH_OUT)
	@cp $< $@

$(PATCH_OUT)/patch_synth.v: $(PATCH_OUT)/1_synth.v
	@cp $< $@

# Cones of the changed registers into the routed top
$(PATCH_OUT)/10_cones.odb $(PATCH_OUT)/10_cones.rpt $(PATCH_OUT)/10_cones.nets $(PATCH_OUT)/10_cones.except.toml &: $(BASE)/final.odb $(PATCH_OUT)/base_synth.json \
    $(PATCH_OUT)/patch_synth.json $(FLOW_DIR)/patch_cones.py
	$(call patch_step,10_cones,env BASE_DATABASE=$(BASE)/final.odb BASE_SYNTH_JSON=$(PATCH_OUT)/base_synth.json \
	  PATCH_SYNTH_JSON=$(PATCH_OUT)/patch_synth.json OUTPUT_DATABASE=$(PATCH_OUT)/10_cones.odb PATCH_REPORT=$(PATCH_OUT)/10_cones.rpt \
	  PATCH_NETS=$(PATCH_OUT)/10_cones.nets PATCH_EXCEPT=$(PATCH_OUT)/10_cones.except.toml PATCH_WORK=$(PATCH_OUT)/proof LIBERTY_FILES="$(LIBERTY_FILES)" \
	  openroad -python -no_splash -exit $(FLOW_DIR)/patch_cones.py)

# The frozen check's exceptions, from the cone step, into the sign-off configuration
patch-except: $(PATCH_OUT)/10_cones.except.toml
	cp $< signoff/duckweed_eco.except.toml

# Placement, scan and clock of the new cells
$(PATCH_OUT)/11_place.odb $(PATCH_OUT)/11_place.nets &: $(PATCH_OUT)/10_cones.odb $(PATCH_OUT)/10_cones.nets $(FLOW_DIR)/patch_place.tcl \
    $(FLOW_DIR)/patch_common.tcl
	$(call patch_step,11_place,$(PATCH_OPENROAD) $(FLOW_DIR)/patch_place.tcl)

# Route, then two rounds of repair and route, each against the round before extracted
$(PATCH_OUT)/12_route.odb $(PATCH_OUT)/12_route.nets &: $(PATCH_OUT)/11_place.odb $(PATCH_OUT)/11_place.nets $(FLOW_DIR)/patch_round.tcl $(FLOW_DIR)/patch_common.tcl
	$(call patch_step,12_route,$(PATCH_ENV) PATCH_ROUND=0 $(OPENROAD) $(FLOW_DIR)/patch_round.tcl)

$(PATCH_OUT)/%.spef: $(PATCH_OUT)/%.odb $(FLOW_DIR)/extract.tcl
	$(call patch_step,$*_extract,$(PATCH_ENV) EXTRACT_SOURCE=$* $(OPENROAD) $(FLOW_DIR)/extract.tcl)

$(PATCH_OUT)/13_repair.odb $(PATCH_OUT)/13_repair.nets &: $(PATCH_OUT)/12_route.odb $(PATCH_OUT)/12_route.spef $(FLOW_DIR)/patch_round.tcl $(FLOW_DIR)/patch_common.tcl
	$(call patch_step,13_repair,$(PATCH_ENV) PATCH_ROUND=1 $(OPENROAD) $(FLOW_DIR)/patch_round.tcl)

$(PATCH_OUT)/14_repair.odb $(PATCH_OUT)/14_repair.nets &: $(PATCH_OUT)/13_repair.odb $(PATCH_OUT)/13_repair.spef $(FLOW_DIR)/patch_round.tcl $(FLOW_DIR)/patch_common.tcl
	$(call patch_step,14_repair,$(PATCH_ENV) PATCH_ROUND=2 $(OPENROAD) $(FLOW_DIR)/patch_round.tcl)

# Hold in capture on the nets into scan enable pins, read against the capture constraints
$(PATCH_OUT)/15_scan_enable.odb $(PATCH_OUT)/15_scan_enable.nets &: $(PATCH_OUT)/14_repair.odb $(PATCH_OUT)/14_repair.spef \
    $(FLOW_DIR)/patch_round.tcl $(FLOW_DIR)/patch_common.tcl sdc/$(LEVEL).capture.sdc
	$(call patch_step,15_scan_enable,$(PATCH_ENV) PATCH_ROUND=3 SDC_FILE=sdc/$(LEVEL).capture.sdc $(OPENROAD) $(FLOW_DIR)/patch_round.tcl)

# Fill, extraction and the final views, by the base's own steps
# The finish step reads the last timing ECO round's database by its name.
$(PATCH_OUT)/final.odb $(PATCH_OUT)/final.def $(PATCH_OUT)/final.v $(PATCH_OUT)/final.spef $(PATCH_OUT)/final.lefs &: \
    $(PATCH_OUT)/15_scan_enable.odb $(FLOW_DIR)/finish.tcl
	@cp $(PATCH_OUT)/15_scan_enable.odb $(PATCH_OUT)/9_eco3.odb
	$(call patch_step,final,$(PATCH_OPENROAD) $(FLOW_DIR)/finish.tcl)

$(PATCH_OUT)/final.gds: $(PATCH_OUT)/final.def $(ROUTED_BLOCK_GDS) $(FLOW_DIR)/gds.py
	$(call patch_step,gds,env GDS_DEF=$(PATCH_OUT)/final.def GDS_LEFS=$(PATCH_OUT)/final.lefs GDS="$@" \
	  GDS_BLOCKS="$(ROUTED_BLOCK_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" timeout 1800 $(PYTHON_EXE) $(FLOW_DIR)/gds.py)

patch-views: $(addprefix $(PATCH_OUT)/views/$(LEVEL),.lef .v .spef .chains $(addsuffix .lib,$(addprefix .,$(VIEW_CORNERS))) \
  $(addsuffix .sdc,$(addprefix .,$(MODES_$(LEVEL)))))

$(PATCH_OUT)/views/$(LEVEL).lef $(PATCH_OUT)/views/$(LEVEL).v $(PATCH_OUT)/views/$(LEVEL).spef &: $(PATCH_OUT)/final.odb \
    $(PATCH_OUT)/final.spef $(FLOW_DIR)/views.tcl
	$(call patch_step,views_lef,$(PATCH_ENV) VIEW=lef $(OPENROAD) $(FLOW_DIR)/views.tcl)

$(PATCH_OUT)/views/$(LEVEL).%.sdc: $(PATCH_OUT)/final.odb $(FLOW_DIR)/views.tcl sdc/$(LEVEL).%.sdc $(VIEW_CONSTRAINTS)
	$(call patch_step,views_$*_sdc,$(PATCH_ENV) VIEW=sdc MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc $(OPENROAD) $(FLOW_DIR)/views.tcl)

$(PATCH_OUT)/views/$(LEVEL).%.lib: $(PATCH_OUT)/final.odb $(PATCH_OUT)/final.spef $(FLOW_DIR)/views.tcl $(SDC_FILE) $(VIEW_CONSTRAINTS)
	$(call patch_step,views_$*,$(PATCH_ENV) VIEW=liberty CORNERS=$$(echo $* | tr a-z A-Z) $(OPENROAD) $(FLOW_DIR)/views.tcl)

$(PATCH_OUT)/views/$(LEVEL).chains: $(PATCH_OUT)/final.odb scripts/chain_map.tcl $(ROUTED_BLOCK_CHAINS)
	$(call patch_step,views_chains,env SCAN_DB=$(PATCH_OUT)/final.odb SCAN_MAP=$@ \
	  SCAN_BLOCK_MAPS="$(foreach block,$(BLOCKS),$(block) $(BUILD_ROOT)/$(block)/views/$(block).chains)" \
	  $(OPENROAD) scripts/chain_map.tcl)

patch-timing: $(foreach mode,$(MODES_$(LEVEL)),$(PATCH_OUT)/reports/final_$(mode).rpt)

$(PATCH_OUT)/reports/final_%.rpt: $(PATCH_OUT)/final.odb $(PATCH_OUT)/final.spef $(FLOW_DIR)/timing.tcl sdc/$(LEVEL).%.sdc
	$(call patch_step,timing_$*_ss,$(PATCH_ENV) MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc CORNERS=SS $(OPENROAD) $(FLOW_DIR)/timing.tcl)
	$(call patch_step,timing_$*_tt,$(PATCH_ENV) MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc CORNERS=TT $(OPENROAD) $(FLOW_DIR)/timing.tcl)
	$(call patch_step,timing_$*_ff,$(PATCH_ENV) MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc CORNERS=FF $(OPENROAD) $(FLOW_DIR)/timing.tcl)
	@cat $(foreach corner,ss tt ff,$(PATCH_OUT)/reports/final_$*_$(corner).rpt) > $@

# Layout picture with the patch's cells marked
$(PATCH_OUT)/reports/final.png: $(PATCH_OUT)/final.gds $(FLOW_DIR)/picture.py
	$(call patch_step,final_image,env PICTURE_GDS=$(PATCH_OUT)/final.gds PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL)) \
	  timeout 600 $(PYTHON_EXE) $(FLOW_DIR)/picture.py)

$(PATCH_OUT)/reports/patch_cells.png: $(PATCH_OUT)/final.odb $(BASE)/final.odb $(PATCH_OUT)/10_cones.rpt $(FLOW_DIR)/patch_boxes.py \
    $(FLOW_DIR)/patch_picture.py
	$(call patch_step,patch_boxes,env PICTURE_DATABASE=$(PATCH_OUT)/final.odb PICTURE_START_DATABASE=$(BASE)/final.odb \
	  PATCH_REPORT=$(PATCH_OUT)/10_cones.rpt PICTURE_BOXES=$(PATCH_OUT)/reports/patch_cells.txt \
	  openroad -python -no_splash -exit $(FLOW_DIR)/patch_boxes.py)
	$(call patch_step,patch_picture,env PICTURE_BOXES=$(PATCH_OUT)/reports/patch_cells.txt PICTURE=$@ PICTURE_WIDTH=1000 \
	  timeout 600 $(PYTHON_EXE) $(FLOW_DIR)/patch_picture.py)

patch-times:
	@for step in 1_synth 10_cones 11_place 12_route 12_route_extract 13_repair 13_repair_extract 14_repair 14_repair_extract 15_scan_enable final gds views_lef \
	    $(addprefix views_,$(VIEW_CORNERS)) views_chains $(foreach mode,$(MODES_$(LEVEL)),$(addprefix timing_$(mode)_,ss tt ff)); do \
	  test -f $(PATCH_OUT)/logs/$$step.time && printf "%-18s %8s s\n" $$step "$$(tail -n 1 $(PATCH_OUT)/logs/$$step.time)"; \
	done; true
