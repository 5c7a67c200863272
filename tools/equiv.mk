# ----------------------------------------------------------------------------
# equiv.mk : proof of the last layout netlist against the RTL
# ----------------------------------------------------------------------------
ifndef EQUIV_MK
EQUIV_MK := 1

include tools/eqcheck/eqcheck.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Layout stages in flow order; the proof takes the last one with a database
EQUIV_STAGE_ORDER := place cts route fill
EQUIV_STAGE       ?= $(lastword $(foreach stage,$(EQUIV_STAGE_ORDER),$(if $(wildcard $(BUILD)/$(stage)/$(stage).odb),$(stage))))

# The database is named by its full path, so make takes it as it stands and
# never reruns the layout for it
EQUIV_DB          ?= $(abspath $(BUILD)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb)

EQUIV_DIR         := $(BUILD)/eqcheck
EQUIV_INPUTS      := $(EQUIV_DIR)/inputs
EQUIV_STAGES      := $(EQUIV_DIR)/stages
EQUIV_SYNTH       := $(EQUIV_DIR)/synth
EQUIV_NETLIST     := $(EQUIV_DIR)/netlist/$(EQUIV_STAGE).v
EQUIV_CANDIDATE   := $(EQUIV_INPUTS)/$(EQUIV_STAGE).v

# Output whose register gets a changed gate in the negative case
EQUIV_NEGATIVE_PORT ?= cfg_ack

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner cells of every Vt that synthesis and layout use
EQUIV_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
EQUIV_MACRO_LIBS := $(foreach macro,$(MACRO_CELLS),$(EQUIV_LIB_DIR)/$(macro).lib)

vt_flavour = $(patsubst L,LVT,$(patsubst SL,SLVT,$(patsubst R,RVT,$(1))))
EQUIV_CELL_LIBS  := $(foreach vt,$(SYNTH_VTS),$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
	AO_$(call vt_flavour,$(vt))_SS_nldm_211120.lib.gz \
	INVBUF_$(call vt_flavour,$(vt))_SS_nldm_220122.lib.gz \
	OA_$(call vt_flavour,$(vt))_SS_nldm_211120.lib.gz \
	SIMPLE_$(call vt_flavour,$(vt))_SS_nldm_211120.lib.gz \
	SEQ_$(call vt_flavour,$(vt))_SS_nldm_220123.lib))

.PHONY: equiv equiv-negative equiv-stage

equiv equiv-negative: SHELL := /bin/bash

equiv-stage:
	@test -n "$(EQUIV_STAGE)" || { echo "eqcheck: no database of $(EQUIV_STAGE_ORDER) in $(BUILD); run make place first"; exit 1; }
	@test -f $(EQUIV_DB) || { echo "eqcheck: $(EQUIV_DB) is missing"; exit 1; }
	@echo "eqcheck: $(EQUIV_STAGE) netlist from $(EQUIV_DB)"

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------
$(EQUIV_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(TOOL_FILES) $(EQCHECK_HINT_FILES),$(SYNTH_VTS) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(DESIGN_PARAMETERS) $(MACRO_CELLS))

$(EQUIV_STAGES)/$(EQCHECK_HINT_MARK): $(EQUIV_SYNTH)/inputs.sha256
	rm -rf $(EQUIV_STAGES) && mkdir -p $(EQUIV_STAGES)
	find $(EQUIV_SYNTH) -mindepth 1 -not -name inputs.sha256 -delete
	SYNTH_DIR=$(EQUIV_SYNTH) EQUIV_STAGES_DIR=$(EQUIV_STAGES) $(EQCHECK_SYNTH) > $(EQUIV_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(EQUIV_SYNTH)/synth.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The cells' libraries serve the kit cells that the RTL instantiates
$(EQUIV_INPUTS)/ref.v: $(DESIGN_JSON) $(RTL_FILES) $(EQCHECK_FILES)
	@mkdir -p $(@D)
	$(call eqcheck_reference,$@,$(EQUIV_MACRO_LIBS) $(EQUIV_CELL_LIBS),$(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
$(EQUIV_NETLIST): $(EQUIV_DB) $(FLOW_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(EQUIV_DB) NETLIST_FILE=$@ $(EQCHECK_PNR) -log $(@D)/$(EQUIV_STAGE).log \
	    $(FLOW_DIR)/write_netlist.tcl > /dev/null 2>&1 \
	    || { grep -E 'ERROR|Error' $(@D)/$(EQUIV_STAGE).log | tail -5; exit 1; }

# The copy that the proof reads lacks the outputs that the reference lacks
$(EQUIV_CANDIDATE): $(EQUIV_NETLIST) $(EQCHECK_FILES)
	@mkdir -p $(@D)
	$(EQCHECK_DROP) $< $@

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
EQUIV_PROOF_INPUTS := equiv-stage $(EQUIV_INPUTS)/ref.v $(EQUIV_CANDIDATE) $(EQUIV_STAGES)/$(EQCHECK_HINT_MARK)

# Hints from another synthesis than the layout's only slow the proof down
define equiv_hint_note
	@cmp -s $(EQUIV_SYNTH)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v \
	    || echo "eqcheck: note: the hints come from a netlist other than $(SYNTH_DIR)/$(DESIGN).v"
endef

equiv: $(EQUIV_PROOF_INPUTS)
	$(equiv_hint_note)
	$(call eqcheck_prove,$(EQUIV_DIR),$(EQUIV_STAGE).v,$(EQUIV_STAGE),equivalent,$(EQUIV_MACRO_LIBS) $(EQUIV_CELL_LIBS))

# The same job on a copy with two pins of one gate swapped must find the
# difference
equiv-negative: $(EQUIV_PROOF_INPUTS)
	$(EQCHECK_MUTATE) --port $(EQUIV_NEGATIVE_PORT) $(EQUIV_CANDIDATE) $(EQUIV_INPUTS)/$(EQUIV_STAGE)_swapped.v
	$(equiv_hint_note)
	$(call eqcheck_prove,$(EQUIV_DIR),$(EQUIV_STAGE)_swapped.v,$(EQUIV_STAGE)_swapped,different,$(EQUIV_MACRO_LIBS) $(EQUIV_CELL_LIBS))
	@echo "equiv-negative: the swapped gate before $(EQUIV_NEGATIVE_PORT) fails the proof, as it must"

# The joint level with the engine as a black box
include $(EQCHECK_TOOL_DIR)/pair.mk

endif
