# Clock tree, routing, fill, GDS and hand-off views of one level, after placement.
# flow.mk includes it last, so LEVEL, BUILD_ROOT, OUT, BLOCKS and run_step are set.

# A top's steps from the tree on read each block's routed views, and its GDS holds the
# blocks' own GDS.
ROUTED_BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(addprefix $(BUILD_ROOT)/$(block)/views/$(block),.lef .ss.lib .tt.lib .ff.lib .ss.latency .ff.latency))
ROUTED_BLOCK_GDS := $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/final.gds)
ROUTED_BLOCK_CHAINS := $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/views/$(block).chains)
ROUTE_OPENROAD = env $(foreach block,$(BLOCKS),BLOCK_DIR_$(block)=$(BUILD_ROOT)/$(block)/views) $(OPENROAD)
ROUTE_SCRIPTS := $(FLOW_DIR)/route_common.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/platform.tcl

MODES_duckweed_stage := func shift capture mbist
MODES_duckweed := func shift capture mbist tap
VIEW_CORNERS := ss tt ff
PICTURE_WIDTH_duckweed_stage := 700
PICTURE_WIDTH_duckweed := 1400
GDS_ALLOW_EMPTY ?= fakeram.*|fakeregfile.*

.PHONY: cts grt drt eco finish gds views timing route-image route-times

cts: $(OUT)/7_cts.odb
grt: $(OUT)/8_grt.odb
drt: $(OUT)/9_drt.odb
eco: $(OUT)/9_eco3.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(addprefix $(OUT)/views/$(LEVEL),.lef .v .spef .chains $(addsuffix .lib,$(addprefix .,$(VIEW_CORNERS))) \
  $(addsuffix .latency,$(addprefix .,$(VIEW_CORNERS))) \
  $(addsuffix .sdc,$(addprefix .,$(MODES_$(LEVEL)))))
timing: $(foreach mode,$(MODES_$(LEVEL)),$(OUT)/reports/final_$(mode).rpt)
PLACEMENT_PICTURE_duckweed := $(OUT)/reports/final_placement.png
route-image: $(OUT)/reports/final.png $(PLACEMENT_PICTURE_$(LEVEL))

$(OUT)/7_cts.odb: $(OUT)/6_dpl.odb $(ROUTED_BLOCK_VIEWS) $(FLOW_DIR)/cts.tcl $(ROUTE_SCRIPTS)
	$(call run_step,7_cts,$(ROUTE_OPENROAD) $(FLOW_DIR)/cts.tcl)

$(OUT)/8_grt.odb: $(OUT)/7_cts.odb $(FLOW_DIR)/global_route.tcl
	$(call run_step,8_grt,$(ROUTE_OPENROAD) $(FLOW_DIR)/global_route.tcl)

$(OUT)/9_drt.odb: $(OUT)/8_grt.odb $(FLOW_DIR)/detail_route.tcl
	$(call run_step,9_drt,$(ROUTE_OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# Timing ECO on the routed database, in three rounds, each against the extracted
# parasitics of what it starts from
$(OUT)/9_drt.spef: $(OUT)/9_drt.odb $(FLOW_DIR)/extract.tcl
	$(call run_step,9_extract,env EXTRACT_SOURCE=9_drt $(ROUTE_OPENROAD) $(FLOW_DIR)/extract.tcl)

# A top's first round sets the stages' clock pins by flat timing, one run a corner, with
# the stages' routed netlist and parasitics linked in. Flat timing fails here on slack
# that the rounds have yet to repair, so its status is ignored, and the round stops
# unless the log gives every stage's clock arrival.
FLAT_CLOCK_LOGS := $(if $(BLOCKS),$(OUT)/reports/9_drt_flat_ss.log $(OUT)/reports/9_drt_flat_ff.log)
STAGE_FINAL := $(BUILD_ROOT)/$(BLOCKS)/final

$(OUT)/reports/9_drt_flat_%.log: $(OUT)/9_drt.spef scripts/flat_timing.tcl $(STAGE_FINAL).v $(STAGE_FINAL).spef
	@mkdir -p $(OUT)/reports
	@echo "$(LEVEL): 9_drt_flat_$*"
	-@env LEVEL=duckweed SDC_FILE= MODE=func CORNER=$* TOP_NETLIST=$(OUT)/9_drt.v TOP_SPEF=$(OUT)/9_drt.spef \
	  STAGE_NETLIST=$(STAGE_FINAL).v STAGE_SPEF=$(STAGE_FINAL).spef WORK_DIR=$(OUT)/flat_$* \
	  sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $@ 2>&1

$(OUT)/9_eco1.odb: $(OUT)/9_drt.odb $(OUT)/9_drt.spef $(FLAT_CLOCK_LOGS) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_reroute.tcl
	$(call run_step,9_eco1,env ECO_ROUND=1 FLAT_CLOCK_LOGS="$(FLAT_CLOCK_LOGS)" $(ROUTE_OPENROAD) $(FLOW_DIR)/eco.tcl)

$(OUT)/9_eco1.spef: $(OUT)/9_eco1.odb $(FLOW_DIR)/extract.tcl
	$(call run_step,9_extract_eco1,env EXTRACT_SOURCE=9_eco1 $(ROUTE_OPENROAD) $(FLOW_DIR)/extract.tcl)

$(OUT)/9_eco2.odb: $(OUT)/9_eco1.odb $(OUT)/9_eco1.spef $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_reroute.tcl
	$(call run_step,9_eco2,env ECO_ROUND=2 $(ROUTE_OPENROAD) $(FLOW_DIR)/eco.tcl)

$(OUT)/9_eco2.spef: $(OUT)/9_eco2.odb $(FLOW_DIR)/extract.tcl
	$(call run_step,9_extract_eco2,env EXTRACT_SOURCE=9_eco2 $(ROUTE_OPENROAD) $(FLOW_DIR)/extract.tcl)

$(OUT)/9_eco3.odb: $(OUT)/9_eco2.odb $(OUT)/9_eco2.spef $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_reroute.tcl
	$(call run_step,9_eco3,env ECO_ROUND=3 $(ROUTE_OPENROAD) $(FLOW_DIR)/eco.tcl)

$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef $(OUT)/final.lefs &: $(OUT)/9_eco3.odb $(FLOW_DIR)/finish.tcl
	$(call run_step,final,$(ROUTE_OPENROAD) $(FLOW_DIR)/finish.tcl)

$(OUT)/final.gds: $(OUT)/final.def $(ROUTED_BLOCK_GDS) $(FLOW_DIR)/gds.py
	$(call run_step,gds,env GDS_DEF=$(OUT)/final.def GDS_LEFS=$(OUT)/final.lefs GDS="$@" \
	  GDS_BLOCKS="$(ROUTED_BLOCK_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" timeout 1800 $(PYTHON_EXE) $(FLOW_DIR)/gds.py)

# Hand-off views, each timing view in a session of its own corner
$(OUT)/views/$(LEVEL).lef $(OUT)/views/$(LEVEL).v $(OUT)/views/$(LEVEL).spef &: $(OUT)/final.odb $(OUT)/final.spef $(FLOW_DIR)/views.tcl
	$(call run_step,views_lef,env VIEW=lef $(ROUTE_OPENROAD) $(FLOW_DIR)/views.tcl)

# The mode files source the level's shared constraints, which the views depend on too
VIEW_CONSTRAINTS := sdc/$(LEVEL).common.tcl sdc/$(LEVEL).ports.tcl

$(OUT)/views/$(LEVEL).%.sdc: $(OUT)/final.odb $(FLOW_DIR)/views.tcl sdc/$(LEVEL).%.sdc $(VIEW_CONSTRAINTS)
	$(call run_step,views_$*_sdc,env VIEW=sdc MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc $(ROUTE_OPENROAD) $(FLOW_DIR)/views.tcl)

# Chain map, which the top's map and shift simulation read for each stage
$(OUT)/views/$(LEVEL).chains: $(OUT)/final.odb scripts/chain_map.tcl $(ROUTED_BLOCK_CHAINS)
	$(call run_step,views_chains,env SCAN_DB=$(OUT)/final.odb SCAN_MAP=$@ \
	  SCAN_BLOCK_MAPS="$(foreach block,$(BLOCKS),$(block) $(BUILD_ROOT)/$(block)/views/$(block).chains)" \
	  $(OPENROAD) scripts/chain_map.tcl)

$(OUT)/views/$(LEVEL).%.lib $(OUT)/views/$(LEVEL).%.latency: $(OUT)/final.odb $(OUT)/final.spef $(FLOW_DIR)/views.tcl $(SDC_FILE) $(VIEW_CONSTRAINTS)
	$(call run_step,views_$*,env VIEW=liberty CORNERS=$$(echo $* | tr a-z A-Z) $(ROUTE_OPENROAD) $(FLOW_DIR)/views.tcl)

# Timing of the final layout, one session a mode and corner, as sign-off times it
$(OUT)/reports/final_%.rpt: $(OUT)/final.odb $(OUT)/final.spef $(FLOW_DIR)/timing.tcl sdc/$(LEVEL).%.sdc
	$(call run_step,timing_$*_ss,env MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc CORNERS=SS $(ROUTE_OPENROAD) $(FLOW_DIR)/timing.tcl)
	$(call run_step,timing_$*_tt,env MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc CORNERS=TT $(ROUTE_OPENROAD) $(FLOW_DIR)/timing.tcl)
	$(call run_step,timing_$*_ff,env MODE=$* SDC_FILE=sdc/$(LEVEL).$*.sdc CORNERS=FF $(ROUTE_OPENROAD) $(FLOW_DIR)/timing.tcl)
	@cat $(foreach corner,ss tt ff,$(OUT)/reports/final_$*_$(corner).rpt) > $@

$(OUT)/reports/final.png: $(OUT)/final.gds $(FLOW_DIR)/picture.py
	$(call run_step,final_image,env PICTURE_GDS=$(OUT)/final.gds PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL)) \
	  timeout 600 $(PYTHON_EXE) $(FLOW_DIR)/picture.py)

# Placement of the top with its partitions' cells, one colour a region
$(OUT)/reports/final_placement.png: $(OUT)/final.odb $(FLOW_DIR)/placement_boxes.tcl $(FLOW_DIR)/placement_picture.py
	$(call run_step,placement_boxes,env PICTURE_DATABASE=$(OUT)/final.odb PICTURE_BOXES=$(OUT)/reports/final_placement.txt \
	  PICTURE_BLOCK_DATABASES="$(foreach block,$(BLOCKS),$(block) $(BUILD_ROOT)/$(block)/final.odb)" $(OPENROAD) $(FLOW_DIR)/placement_boxes.tcl)
	$(call run_step,placement_image,env PICTURE_BOXES=$(OUT)/reports/final_placement.txt PICTURE=$@ PICTURE_WIDTH=1000 \
	  timeout 600 $(PYTHON_EXE) $(FLOW_DIR)/placement_picture.py)

# A hardened block's routed views come from its own run
define routed_block_views
$(addprefix $(BUILD_ROOT)/$(1)/views/$(1),.lef .ss.lib .tt.lib .ff.lib .ss.latency .ff.latency .chains) $(BUILD_ROOT)/$(1)/final.gds &: FORCE
	$$(MAKE) -f $(FLOW_DIR)/flow.mk LEVEL=$(1) views gds
endef
$(foreach block,$(BLOCKS),$(eval $(call routed_block_views,$(block))))

route-times:
	@for step in 7_cts 8_grt 9_drt 9_extract 9_eco1 9_extract_eco1 9_eco2 9_extract_eco2 9_eco3 final gds views_lef $(addprefix views_,$(VIEW_CORNERS)) views_chains \
	    $(foreach mode,$(MODES_$(LEVEL)),$(addprefix timing_$(mode)_,ss tt ff)) final_image; do \
	  test -f $(OUT)/logs/$$step.time && printf "%-14s %8s s\n" $$step "$$(tail -n 1 $(OUT)/logs/$$step.time)"; \
	done; true
