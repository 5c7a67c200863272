# ----------------------------------------------------------------------------
# Makefile : engine build from RTL to GDS
# ----------------------------------------------------------------------------
include tools/tools.mk

DESIGN       := cgh
DESIGN_JSON  := designs/$(DESIGN).json
BUILD        := build/$(DESIGN)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Flattened names join levels with this separator, as the constraints expect
HIER_SEPARATOR    := .
DESIGN_PARAMETERS := LANES=2

json = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES   := $(call json,d["files"])
MACRO_CELLS := $(call json,m["name"] for m in d["macros"])

SDC_FUNC     := constraints/$(DESIGN)_func.sdc
SDC_FILES    := $(addprefix constraints/$(DESIGN)_,common.sdc func.sdc shift.sdc)
SIGNOFF_SDC  := /opt/signoff

# Cells of the kit that no step may use
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*

FLOW_SETUP   := flow/settings.tcl flow/setup.tcl $(SDC_FILES) $(TOOL_FILES)

export PLATFORM_DIR HIER_SEPARATOR DESIGN_PARAMETERS RTL_FILES MACRO_CELLS
export SDC_FUNC DONT_USE_CELLS SYNTH_THREADS SYNTH_VTS SYNTH_EFFORT
export DESIGN_TOP := $(DESIGN)
export FLOW_DIR   := flow
export SETUP_HOOK := $(PNR_HOOK)
export SIGNOFF_SDC_DIR := $(SIGNOFF_SDC)

.PHONY: all synth floorplan place picture clean FORCE
.DELETE_ON_ERROR:

all: place picture

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksums of a stage's inputs and settings. It is written
# again only when they change, so make redoes a stage for a change of content
# and never for a touched file.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(TOOL_FILES),$(SYNTH_VTS) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(DESIGN_PARAMETERS) $(MACRO_CELLS))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	find $(SYNTH_DIR) -mindepth 1 -not -name inputs.sha256 -delete
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.rpt

synth: $(SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage starts from the database of the one before and writes its own
# database and DEF into a folder of its name.
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
PICTURE_DIR   := $(BUILD)/picture

define layout_stage
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	STAGE_DIR=$(@D) STAGE_INPUT=$(2) $(PNR) -log $(@D)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/$(1).log | tail -5; exit 1; }
endef

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl,$(DONT_USE_CELLS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout_stage,floorplan,$(SYNTH_DIR)/$(DESIGN).v)
	@cat $(FLOORPLAN_DIR)/outline.rpt

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/place.tcl flow/scan.tcl flow/report.tcl,$(DONT_USE_CELLS))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	$(call layout_stage,place,$(FLOORPLAN_DIR)/floorplan.odb)
	@cat $(PLACE_DIR)/summary.rpt

$(PICTURE_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.def flow/picture.tcl scripts/png_shrink.py,)

$(PICTURE_DIR)/place.png: $(PICTURE_DIR)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	PICTURE_DEF=$(PLACE_DIR)/place.def PICTURE_PNG=$(abspath $@) $(VIEW) $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@
	python3 scripts/png_shrink.py $@ $(@D)/place_small.png 3

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
place:     $(PLACE_DIR)/place.odb
picture:   $(PICTURE_DIR)/place.png

# ----------------------------------------------------------------------------
# Clock tree, routing, fill and GDS
# ----------------------------------------------------------------------------
CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FILL_DIR  := $(BUILD)/fill
GDS_DIR   := $(BUILD)/gds

.PHONY: cts route fill gds views

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/cts.tcl flow/scan.tcl flow/slack.tcl flow/report.tcl,$(DONT_USE_CELLS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	$(call layout_stage,cts,$(PLACE_DIR)/place.odb)
	@cat $(CTS_DIR)/summary.rpt

# Repair on extracted wires takes the router's own command, from a hook
ROUTE_HOOK := tools/hooks/pnr_route.tcl
export ROUTE_HOOK

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/route.tcl flow/slack.tcl flow/report.tcl $(ROUTE_HOOK),$(DONT_USE_CELLS))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	$(call layout_stage,route,$(CTS_DIR)/cts.odb)
	@cat $(ROUTE_DIR)/route.rpt $(ROUTE_DIR)/slack.rpt

$(FILL_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/fill.tcl,)

$(FILL_DIR)/fill.odb: $(FILL_DIR)/inputs.sha256
	$(call layout_stage,fill,$(ROUTE_DIR)/route.odb)
	@cat $(FILL_DIR)/fill.rpt

# The GDS is streamed from the filled DEF with the flow's KLayout script. The
# technology file names its LEFs from the DEF's folder, or the vias are lost.
GDS_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS  := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(macro).lef)
# The kit's macros have no layout
GDS_ALLOW_EMPTY := fake.*
STREAM     = klayout -zz

$(GDS_DIR)/inputs.sha256: $(FILL_DIR)/fill.odb FORCE
	$(call stamp,$(FILL_DIR)/fill.def $(GDS_TECH) $(GDS_CELLS) $(GDS_LEFS),$(GDS_ALLOW_EMPTY))

$(GDS_DIR)/$(DESIGN).gds: $(GDS_DIR)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_TECH) --output $(@D)/stream.lyt \
	    --lef-files $(GDS_LEFS) --reference-dir $(FILL_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(STREAM) -rd design_name=$(DESIGN) -rd in_def=$(FILL_DIR)/fill.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/stream.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/gds.log | tail -5; exit 1; }
	@grep -E 'ERROR|WARNING' $(@D)/gds.log | sort | uniq -c | sort -rn | head -5

# The filled layout with its routes, for the README
.PHONY: picture-routed
picture-routed: $(FILL_DIR)/fill.odb
	mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(FILL_DIR)/fill.def PICTURE_PNG=$(abspath $(PICTURE_DIR)/routed.png) PICTURE_ROUTES=1 \
	    $(VIEW) $(FLOW_DIR)/picture.tcl > $(PICTURE_DIR)/routed.log 2>&1
	@test -s $(PICTURE_DIR)/routed.png
	python3 scripts/png_shrink.py $(PICTURE_DIR)/routed.png $(PICTURE_DIR)/routed_small.png 3

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# LEF and Liberty of the routed engine, each mode and corner's Liberty in a
# session of its own, on the flow's extraction of the routed wires
VIEWS_DIR    := $(BUILD)/views
VIEW_MODES   := func shift
VIEW_CORNERS := ss tt ff

# Functional models keep the plain name (cgh_ss.lib), and the models of any
# other mode carry its name (cgh_shift_ss.lib)
view_lib  = $(VIEWS_DIR)/$(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(mode),$(corner))))

# One session: mode and corner. The flow's setup reads the constraints named
# by SDC_FUNC, so each mode's session points it at the file of that mode.
view_session = start=$$SECONDS; log=$(VIEWS_DIR)/views_$(1)_$(2).log; \
    SDC_FUNC=constraints/$(DESIGN)_$(1).sdc STAGE_DIR=$(VIEWS_DIR) STAGE_INPUT=$(FILL_DIR)/fill.odb \
    VIEW_SPEF=$(ROUTE_DIR)/route.spef VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(call view_lib,$(1),$(2)) \
    VIEW_LEF=$(if $(filter func.tt,$(1).$(2)),$(VIEWS_DIR)/$(DESIGN).lef) $(PNR) -log $$log $(FLOW_DIR)/views.tcl \
    > /dev/null 2>&1 && test -s $(call view_lib,$(1),$(2)) \
    || { echo "views: the $(1) model of $(2) stopped"; grep -E 'ERROR|Error' $$log | tail -5; exit 1; }; \
    echo "views: $(1) model of $(2) in $$((SECONDS - start)) s";

$(VIEWS_DIR)/inputs.sha256: $(FILL_DIR)/fill.odb FORCE
	$(call stamp,$< $(ROUTE_DIR)/route.spef $(FLOW_SETUP) flow/views.tcl,$(VIEW_MODES) $(VIEW_CORNERS))

$(VIEWS_DIR)/$(DESIGN).lef: SHELL := /bin/bash

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/inputs.sha256
	find $(@D) -mindepth 1 -not -name inputs.sha256 -delete
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(mode),$(corner))))
	@test -s $@
	@ls -l $(VIEW_LIBS) $@

views: $(VIEWS_DIR)/$(DESIGN).lef

# Every view that chip integration takes, with the constraints by mode, the
# pin report and the scan chain report, in one folder
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff

# The flow's constraints read the layout through the sign-off helper, so the
# package carries standalone constraints for each mode and corner instead.
handoff: $(GDS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef
	$(MAKE) --no-print-directory check-pins handoff-constraints
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(GDS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(VIEWS_DIR)/*.arrival.tcl \
	    $(VIEWS_DIR)/pin_report.rst $(CTS_DIR)/scan_chains.rpt $(FILL_DIR)/$(DESIGN).v $(HANDOFF_SDCS) $(HANDOFF_DIR)/
	cp $(ROUTE_DIR)/route.spef $(HANDOFF_DIR)/$(DESIGN).spef
	@ls $(HANDOFF_DIR)

cts:   $(CTS_DIR)/cts.odb
route: $(ROUTE_DIR)/route.odb
fill:  $(FILL_DIR)/fill.odb
gds:   $(GDS_DIR)/$(DESIGN).gds

clean:
	rm -rf $(BUILD)

FORCE:

# Steps of other parts of the project, such as continuous integration
-include $(wildcard mk/*.mk)
include tools/sim.mk
include tools/scan.mk
include tools/equiv.mk
