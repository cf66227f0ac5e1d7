# ============================================================================
# Makefile: synthesis, floorplan and placement of every level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

BUILD      := build
LEVELS     := wam_bank wam_router wam_top
PARTITIONS := wam_bank wam_router

# ---------------------------------------------------------------- tools
# Every OpenROAD run takes four threads on cores of its own, so that the two
# partitions can run side by side.
THREADS          := 4
CORES_wam_bank   := 4-7
CORES_wam_router := 8-11
CORES_wam_top    := 4-7

RUN      := flow/scripts/run.sh
STAMP    := flow/scripts/stamp.sh
YOSYS    := yosys -c
OPENROAD  = taskset -c $(CORES_$(1)) openroad -threads $(THREADS) -no_init -no_splash -exit

# ---------------------------------------------------------------- sources
include flow/wam_bank.mk flow/wam_router.mk flow/wam_top.mk

# TOP_PARAMS (such as WAYS=3) overrides top parameters in scratch builds.
TOP_PARAMS ?=
SDC_wam_bank   ?= constraints/wam_bank/func.sdc
SDC_wam_router ?= constraints/wam_router/func.sdc
SDC_wam_top    ?= constraints/wam_top/func.sdc

KIT := flow/kit.tcl flow/scripts/read_kit.tcl

# A level's SDC sources the files beside it, so all of them count as inputs.
constraints = $(sort $(SDC_$(1)) $(wildcard $(dir $(SDC_$(1)))*.sdc))

# ---------------------------------------------------------------- targets
.PHONY: synth place clean FORCE
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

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

# ---------------------------------------------------------------- block views
# A placed partition enters the top as an abstract and a timing model for
# each corner, each written in a session of its own.
define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_FF.lib

$(BUILD)/$(1)/4_abstract.sha256: flow/abstract.tcl $(KIT) $(call constraints,$(1)) $(BUILD)/$(1)/3_place.odb FORCE
	@$(STAMP) $$@ "" flow/abstract.tcl $(KIT) $(call constraints,$(1)) $(BUILD)/$(1)/3_place.odb

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib &: $(BUILD)/$(1)/4_abstract.sha256
	CORNER=SS $(call openroad_stage,$(1),abstract,4_abstract_SS)

$(BUILD)/$(1)/$(1)_FF.lib: $(BUILD)/$(1)/4_abstract.sha256
	CORNER=FF $(call openroad_stage,$(1),abstract,4_abstract_FF)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# ---------------------------------------------------------------- checks
include ci.mk
