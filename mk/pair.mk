# ----------------------------------------------------------------------------
# pair.mk : joint level of two abutted engines, from views to GDS
# ----------------------------------------------------------------------------
PAIR           := cgh_pair
PAIR_BUILD     := build/$(PAIR)
PAIR_SDC_FUNC  := constraints/$(PAIR)_func.sdc
PAIR_SDC_FILES := $(addprefix constraints/$(PAIR)_,common.sdc func.sdc shift.sdc)
ENGINE_LEF     := $(VIEWS_DIR)/$(DESIGN).lef
ENGINE_VIEWS   := $(VIEWS_DIR)
PAIR_SETUP     := flow/settings.tcl flow/pair_settings.tcl flow/pair_setup.tcl $(PAIR_SDC_FILES) $(TOOL_FILES)

PAIR_SYNTH_DIR     := $(PAIR_BUILD)/synth
PAIR_FLOORPLAN_DIR := $(PAIR_BUILD)/floorplan
PAIR_PLACE_DIR     := $(PAIR_BUILD)/place
PAIR_ROUTE_DIR     := $(PAIR_BUILD)/route
PAIR_FILL_DIR      := $(PAIR_BUILD)/fill
PAIR_GDS_DIR       := $(PAIR_BUILD)/gds

# Every pair session names the engine views and its own top
PAIR_ENV = DESIGN_TOP=$(PAIR) ENGINE_VIEWS=$(ENGINE_VIEWS) SDC_FUNC=$(PAIR_SDC_FUNC)

define pair_stage
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	$(PAIR_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(2) CHIP_CLOCK=$(3) \
	    $(PNR) -log $(@D)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/$(1).log | tail -5; exit 1; }
endef

.PHONY: pair-synth pair-floorplan pair-place pair-route pair-fill pair-gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The pair holds only the two copies, read as blocks from their views
$(PAIR_SYNTH_DIR)/inputs.sha256: $(ENGINE_LEF) FORCE
	$(call stamp,rtl/$(PAIR).sv $(ENGINE_LEF) $(VIEWS_DIR)/$(DESIGN)_ss.lib $(TOOL_FILES),$(SYNTH_VTS))

$(PAIR_SYNTH_DIR)/$(PAIR).v: $(PAIR_SYNTH_DIR)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	SYNTH_DIR=$(@D) DESIGN_TOP=$(PAIR) RTL_FILES=rtl/$(PAIR).sv MACRO_CELLS= DESIGN_PARAMETERS= SDC_FUNC= \
	    BLOCK_VIEWS="$(VIEWS_DIR)/$(DESIGN)_ss.lib $(ENGINE_LEF)" \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.rpt

pair-synth: $(PAIR_SYNTH_DIR)/$(PAIR).v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(PAIR_FLOORPLAN_DIR)/inputs.sha256: $(PAIR_SYNTH_DIR)/$(PAIR).v FORCE
	$(call stamp,$< $(ENGINE_LEF) $(PAIR_SETUP) flow/pair_floorplan.tcl,$(DONT_USE_CELLS))

$(PAIR_FLOORPLAN_DIR)/floorplan.odb: $(PAIR_FLOORPLAN_DIR)/inputs.sha256
	$(call pair_stage,pair_floorplan,$(PAIR_SYNTH_DIR)/$(PAIR).v,)
	@cat $(@D)/outline.rpt

$(PAIR_PLACE_DIR)/inputs.sha256: $(PAIR_FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(wildcard $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.arrival.tcl) $(PAIR_SETUP) flow/pair_place.tcl flow/pair_clock.tcl,$(DONT_USE_CELLS))

$(PAIR_PLACE_DIR)/place.odb: $(PAIR_PLACE_DIR)/inputs.sha256
	$(call pair_stage,pair_place,$(PAIR_FLOORPLAN_DIR)/floorplan.odb,)
	@cat $(@D)/chip_clock.tcl

$(PAIR_ROUTE_DIR)/inputs.sha256: $(PAIR_PLACE_DIR)/place.odb FORCE
	$(call stamp,$< $(PAIR_SETUP) flow/pair_route.tcl flow/pair_clock.tcl,$(DONT_USE_CELLS))

$(PAIR_ROUTE_DIR)/route.odb: $(PAIR_ROUTE_DIR)/inputs.sha256
	$(call pair_stage,pair_route,$(PAIR_PLACE_DIR)/place.odb,$(PAIR_PLACE_DIR)/chip_clock.tcl)
	@cat $(@D)/route.rpt $(@D)/chip_clock.tcl

$(PAIR_FILL_DIR)/inputs.sha256: $(PAIR_ROUTE_DIR)/route.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/fill.tcl,)

$(PAIR_FILL_DIR)/fill.odb: $(PAIR_FILL_DIR)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	DESIGN_TOP=$(PAIR) STAGE_DIR=$(@D) STAGE_INPUT=$(PAIR_ROUTE_DIR)/route.odb \
	    $(PNR) -log $(@D)/fill.log $(FLOW_DIR)/fill.tcl > /dev/null 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/fill.log | tail -5; exit 1; }
	@cat $(@D)/fill.rpt

# The engine's own GDS stands in for its abstract
PAIR_GDS_LEFS := $(filter-out $(foreach macro,$(MACRO_CELLS),%/$(macro).lef),$(GDS_LEFS)) $(ENGINE_LEF)

$(PAIR_GDS_DIR)/inputs.sha256: $(PAIR_FILL_DIR)/fill.odb $(GDS_DIR)/$(DESIGN).gds FORCE
	$(call stamp,$(PAIR_FILL_DIR)/fill.def $(GDS_DIR)/$(DESIGN).gds $(GDS_TECH) $(GDS_CELLS) $(PAIR_GDS_LEFS),$(GDS_ALLOW_EMPTY))

$(PAIR_GDS_DIR)/$(PAIR).gds: $(PAIR_GDS_DIR)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_TECH) --output $(@D)/stream.lyt \
	    --lef-files $(PAIR_GDS_LEFS) --reference-dir $(PAIR_FILL_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(STREAM) -rd design_name=$(PAIR) -rd in_def=$(PAIR_FILL_DIR)/fill.def \
	    -rd in_files="$(GDS_CELLS) $(GDS_DIR)/$(DESIGN).gds" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/stream.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/gds.log | tail -5; exit 1; }
	@grep -E 'ERROR|WARNING' $(@D)/gds.log | sort | uniq -c | sort -rn | head -5

pair-floorplan: $(PAIR_FLOORPLAN_DIR)/floorplan.odb
pair-place:     $(PAIR_PLACE_DIR)/place.odb
pair-route:     $(PAIR_ROUTE_DIR)/route.odb
pair-fill:      $(PAIR_FILL_DIR)/fill.odb
pair-gds:       $(PAIR_GDS_DIR)/$(PAIR).gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
PAIR_PICTURE_DIR := $(PAIR_BUILD)/picture

.PHONY: pair-picture

$(PAIR_PICTURE_DIR)/inputs.sha256: $(PAIR_FILL_DIR)/fill.odb FORCE
	$(call stamp,$(PAIR_ROUTE_DIR)/route.def $(ENGINE_LEF) flow/picture.tcl scripts/png_shrink.py,)

$(PAIR_PICTURE_DIR)/route.png: $(PAIR_PICTURE_DIR)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	PICTURE_LEFS=$(ENGINE_LEF) PICTURE_DEF=$(PAIR_ROUTE_DIR)/route.def PICTURE_PNG=$(abspath $@) \
	    $(VIEW) $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@
	python3 scripts/png_shrink.py $@ $(@D)/route_small.png 3

pair-picture: $(PAIR_PICTURE_DIR)/route.png
