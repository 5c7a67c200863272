# ----------------------------------------------------------------------------
# pair.mk : proof of the joint level's last layout netlist
# ----------------------------------------------------------------------------
PAIR       ?= cgh_pair
PAIR_BUILD ?= build/$(PAIR)
PAIR_JSON  ?= designs/$(PAIR).json

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Layout stages in flow order. The proof takes the last one with a database,
# and that database must have been made from the one before it.
PAIR_EQUIV_STAGE_ORDER  := place route fill
PAIR_EQUIV_STAGE        ?= $(lastword $(foreach stage,$(PAIR_EQUIV_STAGE_ORDER),$(if $(wildcard $(PAIR_BUILD)/$(stage)/$(stage).odb),$(stage))))
PAIR_EQUIV_BEFORE_place := floorplan
PAIR_EQUIV_BEFORE_route := place
PAIR_EQUIV_BEFORE_fill  := route
PAIR_EQUIV_BEFORE       := $(PAIR_EQUIV_BEFORE_$(PAIR_EQUIV_STAGE))

# Named by its full path, so that make never reruns the layout for it
PAIR_EQUIV_DB      ?= $(abspath $(PAIR_BUILD)/$(PAIR_EQUIV_STAGE)/$(PAIR_EQUIV_STAGE).odb)

PAIR_EQUIV_DIR     ?= $(PAIR_BUILD)/eqcheck
PAIR_EQUIV_INPUTS  := $(PAIR_EQUIV_DIR)/inputs
PAIR_EQUIV_NETLIST := $(PAIR_EQUIV_INPUTS)/$(PAIR_EQUIV_STAGE).v

# The engine is a black box on both sides, with the ports of its RTL
PAIR_EQUIV_BOX     := $(DESIGN)
PAIR_EQUIV_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PAIR_JSON)"))["files"]))')

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
PAIR_EQCHECK_CLOCKS := clk cfg_clk
PAIR_EQCHECK_WALL_S := 300
PAIR_EQCHECK_RSS_GB := 4

# Negative cases as name:port:port, whose buffers swap their inputs
PAIR_EQUIV_SWAPS := bits:c0_holo_data[0]:c0_holo_data[1] copies:c0_cfg_we:c1_cfg_we

.PHONY: pair-equiv pair-equiv-negative pair-equiv-stage

pair-equiv pair-equiv-negative pair-equiv-stage: SHELL := /bin/bash

pair-equiv-stage:
	@test -n "$(PAIR_EQUIV_STAGE)" || { echo "eqcheck: no database of $(PAIR_EQUIV_STAGE_ORDER) in $(PAIR_BUILD); run make pair-place first"; exit 1; }
	@test -f $(PAIR_EQUIV_DB) || { echo "eqcheck: $(PAIR_EQUIV_DB) is missing"; exit 1; }
	@before=$(PAIR_BUILD)/$(PAIR_EQUIV_BEFORE)/$(PAIR_EQUIV_BEFORE).odb; \
	awk -v file=$$before '$$2 == file' $(PAIR_BUILD)/$(PAIR_EQUIV_STAGE)/inputs.sha256 2> /dev/null | sha256sum --check --status 2> /dev/null \
	    || { echo "eqcheck: the $(PAIR_EQUIV_STAGE) database was not made from $$before as it stands; run make pair-$(PAIR_EQUIV_STAGE)"; exit 1; }
	@echo "eqcheck: $(PAIR) $(PAIR_EQUIV_STAGE) netlist from $(PAIR_EQUIV_DB)"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
$(PAIR_EQUIV_INPUTS)/ref.v: $(PAIR_JSON) $(PAIR_EQUIV_RTL) $(EQCHECK_TOOL_DIR)/pair.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(PAIR) --unit-per-file --threads $(EQCHECK_THREADS) --blackbox $(PAIR_EQUIV_BOX) \
	    --findings $@.findings -o $@ $(PAIR_EQUIV_RTL) > $(PAIR_EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(PAIR_EQUIV_DIR)/ref.log; exit 1; }
	@grep -q '^module $(PAIR_EQUIV_BOX)(' $@.boxes || { echo "eqcheck: $(PAIR_EQUIV_BOX) is no black box in $@.boxes"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
$(PAIR_EQUIV_NETLIST): $(PAIR_EQUIV_DB) $(FLOW_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(PAIR_EQUIV_DB) NETLIST_FILE=$@ $(EQCHECK_PNR) -log $(PAIR_EQUIV_DIR)/netlist.log \
	    $(FLOW_DIR)/write_netlist.tcl > /dev/null 2>&1 \
	    || { grep -E 'ERROR|Error' $(PAIR_EQUIV_DIR)/netlist.log | tail -5; exit 1; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The pair holds no register of its own, so registers are paired one to one
# and the pulse guard stays on. $(1) netlist under inputs/, $(2) run name,
# $(3) equivalent or different
define pair_eqcheck_prove
	python3 $(EQCHECK_TOOL_DIR)/write_job.py --top $(PAIR) --mode strict --control-rule on \
	    --threads $(EQCHECK_THREADS) --wall $(PAIR_EQCHECK_WALL_S) --rss $(PAIR_EQCHECK_RSS_GB) \
	    $(foreach clock,$(PAIR_EQCHECK_CLOCKS),--clock $(clock)) \
	    $(foreach lib,$(realpath $(EQUIV_CELL_LIBS)),--lib $(lib)) \
	    --reference inputs/ref.v --netlist inputs/$(1) \
	    --report $(2).json --log $(2).log $(PAIR_EQUIV_DIR)/$(2).yaml
	@rm -f $(PAIR_EQUIV_DIR)/$(2).json
	(cd -P $(PAIR_EQUIV_DIR) && $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1); \
	status=$$?; \
	python3 $(EQCHECK_TOOL_DIR)/summary.py --status $$status --expect $(3) --label "eqcheck $(PAIR) $(2)" $(PAIR_EQUIV_DIR)/$(2).json
endef

pair-equiv: pair-equiv-stage $(PAIR_EQUIV_INPUTS)/ref.v $(PAIR_EQUIV_NETLIST)
	$(call pair_eqcheck_prove,$(PAIR_EQUIV_STAGE).v,$(PAIR_EQUIV_STAGE),equivalent)

# Each copy with the buffers of two ports crossed must fail the job that the
# netlist itself passes
define pair_negative_case
	python3 $(EQCHECK_TOOL_DIR)/swap_ports.py --port '$(word 2,$(1))' --port '$(word 3,$(1))' \
	    $(PAIR_EQUIV_NETLIST) $(PAIR_EQUIV_INPUTS)/$(PAIR_EQUIV_STAGE)_$(word 1,$(1)).v
	$(call pair_eqcheck_prove,$(PAIR_EQUIV_STAGE)_$(word 1,$(1)).v,$(PAIR_EQUIV_STAGE)_$(word 1,$(1)),different)
	@echo "pair-equiv-negative: $(word 2,$(1)) crossed with $(word 3,$(1)) fails the proof, as it must"

endef

pair-equiv-negative: pair-equiv $(EQCHECK_TOOL_DIR)/swap_ports.py
	$(foreach swap,$(PAIR_EQUIV_SWAPS),$(call pair_negative_case,$(subst :, ,$(swap))))
