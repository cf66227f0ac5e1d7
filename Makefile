# ============================================================================
# Makefile: synthesis, floorplan and placement of every level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

BUILD      := build
LEVELS     := wam_bank wam_router wam_top
PARTITIONS := wam_bank wam_router

# ---------------------------------------------------------------- tools
# Every OpenROAD run takes cores of its own, so that the two partitions can
# run side by side. The router takes twelve threads, since its detailed
# route is the longest run (four hours in run 42, not yet ended). A run
# repeats exactly only at the same thread count.
THREADS_wam_bank   := 4
THREADS_wam_router := 12
THREADS_wam_top    := 4
CORES_wam_bank     := 11-14
CORES_wam_router   := 0-11
CORES_wam_top      := 11-14

RUN      := flow/scripts/run.sh
STAMP    := flow/scripts/stamp.sh
YOSYS    := yosys -c
OPENROAD  = taskset -c $(CORES_$(1)) openroad -threads $(THREADS_$(1)) -no_init -no_splash -exit

# ---------------------------------------------------------------- sources
include flow/wam_bank.mk flow/wam_router.mk flow/wam_top.mk

# TOP_PARAMS (such as WAYS=3) overrides top parameters in scratch builds.
TOP_PARAMS ?=
SDC_wam_bank   ?= constraints/wam_bank/func.sdc
SDC_wam_router ?= constraints/wam_router/func.sdc
SDC_wam_top    ?= constraints/wam_top/func.sdc

KIT := flow/kit.tcl flow/scripts/read_kit.tcl
VIEWS_KIT := flow/kit.tcl flow/scripts/read_views.tcl flow/scripts/report.tcl

# A level's SDC sources the files beside it, so all of them count as inputs.
constraints = $(sort $(SDC_$(1)) $(wildcard $(dir $(SDC_$(1)))*.sdc))

# ---------------------------------------------------------------- targets
.PHONY: synth place layout clean FORCE
synth:  $(addprefix synth-,$(LEVELS))
place:  $(addprefix place-,$(LEVELS))
layout: $(addprefix gds-,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# ---------------------------------------------------------------- stages
# Each stage's stamp holds the checksums of its inputs and is rewritten only
# when one changes. Outputs depend on the stamp alone, so a stage reruns on a
# change of content, never of a date. A stage counts only its own sections
# of the level's settings.
define stage_rule
$(BUILD)/$(1)/$(2).sha256: $(3) FORCE
	@mkdir -p $(BUILD)/$(1)
	@$(STAMP) $$@ "$(strip $(5))" $(subst flow/$(1).tcl,flow/$(1).tcl@$(strip $(4)),$(3))

$(BUILD)/$(1)/$(2).$(6): $(BUILD)/$(1)/$(2).sha256
	$(7)
endef

define openroad_stage
LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" \
	  $(RUN) $(BUILD)/$(1)/$(3).log $(call OPENROAD,$(1)) flow/$(2).tcl
endef

FLOORPLAN_SECTIONS := floorplan,macros,pins,power_grid
PDN_SECTIONS       := power_grid
PLACE_SECTIONS     := placement
CTS_SECTIONS       := placement,clock_tree
GRT_SECTIONS       := placement,clock_tree,routing
ROUTE_SECTIONS     := routing,detailed_routing
ECO_SECTIONS       := placement,clock_tree,routing,eco
FINAL_SECTIONS     := fill

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global_place-$(1) place-$(1)
synth-$(1):        $(BUILD)/$(1)/1_synth.v
floorplan-$(1):    $(BUILD)/$(1)/2_1_floorplan.odb
pdn-$(1):          $(BUILD)/$(1)/2_2_pdn.odb
global_place-$(1): $(BUILD)/$(1)/3_1_global_place.odb
place-$(1):        $(BUILD)/$(1)/3_place.odb

$(call stage_rule,$(1),1_synth,\
  flow/synth.tcl flow/scripts/abc_speed.script flow/kit.tcl $(RTL_$(1)) $(BLOCK_NETLISTS_$(1)),,$(TOP_PARAMS),v,\
  LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" TOP_PARAMS="$(TOP_PARAMS)" \
	  BLOCK_NETLISTS="$(BLOCK_NETLISTS_$(1))" \
	  $(RUN) $(BUILD)/$(1)/1_synth.log $(YOSYS) flow/synth.tcl)

$(call stage_rule,$(1),2_1_floorplan,\
  flow/floorplan.tcl $(KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/1_synth.v,\
  $(FLOORPLAN_SECTIONS),,odb,\
  $(call openroad_stage,$(1),floorplan,2_1_floorplan))

$(call stage_rule,$(1),2_2_pdn,\
  flow/pdn.tcl $(KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/2_1_floorplan.odb,\
  $(PDN_SECTIONS),,odb,\
  $(call openroad_stage,$(1),pdn,2_2_pdn))

$(call stage_rule,$(1),3_1_global_place,\
  flow/global_place.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl $(KIT) \
  flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(call constraints,$(1)) $(BUILD)/$(1)/2_2_pdn.odb,\
  $(PLACE_SECTIONS),,odb,\
  $(call openroad_stage,$(1),global_place,3_1_global_place))

$(call stage_rule,$(1),3_place,\
  flow/place.tcl $(KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(call constraints,$(1)) \
  $(BUILD)/$(1)/3_1_global_place.odb,\
  $(PLACE_SECTIONS),,odb,\
  $(call openroad_stage,$(1),place,3_place))
endef


# ---------------------------------------------------------------- clock tree to GDS
# Stages after placement load the slow and fast corners together, so that
# hold is repaired where it is tightest.
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS     := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach master,64x28 64x21 64x256 256x32,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_$(master).lef)

PICTURE_WIDTH := 1200
PICTURE_CORES := 12
RUN_TAG       ?=

define layout_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) picture-$(1) picture-grt-$(1) wire-caps-$(1)
cts-$(1):   $(BUILD)/$(1)/4_cts.odb
grt-$(1):   $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
eco-$(1):   $(BUILD)/$(1)/5_3_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
gds-$(1):   $(BUILD)/$(1)/6_final.gds

$(call stage_rule,$(1),4_cts,\
  flow/cts.tcl flow/scripts/partition_clock.tcl $(VIEWS_KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(call constraints,$(1)) \
  $(BUILD)/$(1)/3_place.odb,$(CTS_SECTIONS),,odb,\
  $(call openroad_stage,$(1),cts,4_cts))

$(call stage_rule,$(1),5_1_grt,\
  flow/global_route.tcl $(VIEWS_KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(call constraints,$(1)) \
  $(BUILD)/$(1)/4_cts.odb,$(GRT_SECTIONS),,odb,\
  $(call openroad_stage,$(1),global_route,5_1_grt))

$(call stage_rule,$(1),5_2_route,\
  flow/detail_route.tcl $(VIEWS_KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(BUILD)/$(1)/5_1_grt.odb,\
  $(ROUTE_SECTIONS),,odb,\
  $(call openroad_stage,$(1),detail_route,5_2_route))

$(call stage_rule,$(1),5_3_eco,\
  flow/eco.tcl flow/scripts/threshold_swap.tcl flow/scripts/apply_swaps.tcl $(VIEWS_KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) \
  $(call constraints,$(1)) $(BUILD)/$(1)/5_2_route.odb,$(ECO_SECTIONS),,odb,\
  $(call openroad_stage,$(1),eco,5_3_eco))

$(call stage_rule,$(1),6_final,\
  flow/final.tcl $(VIEWS_KIT) flow/$(1).tcl $(BLOCK_VIEWS_$(1)) $(call constraints,$(1)) \
  $(BUILD)/$(1)/5_3_eco.odb,$(FINAL_SECTIONS),,odb,\
  $(call openroad_stage,$(1),final,6_final))

# The GDS is streamed from the DEF with the kit's cells, the blocks' own GDS
# and the SRAMs as empty cells, since the kit has no layout of them.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $(BLOCK_GDS_$(1))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(LAYOUT_LEFS) $(filter %.lef,$(BLOCK_VIEWS_$(1)))
	GDS_ALLOW_EMPTY='fakeram7_.*' $(RUN) $(BUILD)/$(1)/6_gds.log klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS_$(1))" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py
	@! grep -q '^\[ERROR\]' $(BUILD)/$(1)/6_gds.log || { grep '^\[ERROR\]' $(BUILD)/$(1)/6_gds.log; rm -f $$@; exit 1; }

# The picture is drawn from the GDS as it stands, so that asking for it never
# starts the flow.
picture-$(1):
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$(1)/6_final.gds runs/$(1)_routed.png $(PICTURE_WIDTH)

# The placement and congestion pictures are drawn from the global-route
# database as it stands. A scratch run is drawn with BUILD set to its folder
# and RUN_TAG in the file names (runs/$(1)_grt_RUN_TAG_layout.png).
picture-grt-$(1):
	GRT_ODB=$(BUILD)/$(1)/5_1_grt.odb PICTURE_PREFIX=runs/$(1)_grt$(if $(RUN_TAG),_$(RUN_TAG)) \
	  RUN_TAG=$(RUN_TAG) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PICTURE_CORES) openroad -gui -no_init -no_splash -exit scripts/grt_picture.tcl

# The global route's wire estimate, on the kit's layer values, against the
# routed level's extraction, net by net.
wire-caps-$(1):
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" \
	  WIRE_CAPS_SPEF=$(BUILD)/$(1)/5_1_grt_estimate.spef \
	  taskset -c $(PICTURE_CORES) openroad -no_init -no_splash -exit scripts/wire_caps.tcl
	$(PYTHON_EXE) scripts/wire_caps.py $(BUILD)/$(1)/5_1_grt_estimate.spef $(BUILD)/$(1)/6_final.spef
endef

# ---------------------------------------------------------------- partition views
# A routed partition enters the top as an abstract and a timing model for
# each corner, each written in a session of its own.
define view_rules
.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib \
  $(BUILD)/$(1)/views/$(1)_typical.lib $(BUILD)/$(1)/views/$(1)_fast.lib

$(BUILD)/$(1)/7_views.sha256: flow/views.tcl $(VIEWS_KIT) $(call constraints,$(1)) $(BUILD)/$(1)/6_final.odb FORCE
	@$(STAMP) $$@ "" flow/views.tcl $(VIEWS_KIT) $(call constraints,$(1)) $(BUILD)/$(1)/6_final.odb

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: $(BUILD)/$(1)/7_views.sha256
	CORNER=SS $(call openroad_stage,$(1),views,7_views_slow)

$(BUILD)/$(1)/views/$(1)_typical.lib: $(BUILD)/$(1)/7_views.sha256
	CORNER=TT $(call openroad_stage,$(1),views,7_views_typical)

$(BUILD)/$(1)/views/$(1)_fast.lib: $(BUILD)/$(1)/7_views.sha256
	CORNER=FF $(call openroad_stage,$(1),views,7_views_fast)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

# ---------------------------------------------------------------- checks
include ci.mk
include scan.mk
include gatelevel.mk
include signoff.mk
include handoff.mk
include ir.mk
