# ----------------------------------------------------------------------------
# eqcheck.mk : equivalence checker commands and job settings
# ----------------------------------------------------------------------------
EQCHECK_TOOL_DIR := tools/eqcheck
EQCHECK_THREADS  := 4
EQCHECK_WALL_S   := 2400
EQCHECK_RSS_GB   := 16

# Clocks, inputs held in functional mode, and outputs that the RTL ties low
EQCHECK_CLOCKS        := clk cfg_clk
EQCHECK_CONSTANTS     := scan_en=0
EQCHECK_DROPPED_PORTS := scan_out

EQCHECK_HINT_FILES := $(EQCHECK_TOOL_DIR)/eqcheck.mk $(EQCHECK_TOOL_DIR)/stages.tcl
EQCHECK_FILES      := $(EQCHECK_HINT_FILES) $(EQCHECK_TOOL_DIR)/write_job.py \
                      $(EQCHECK_TOOL_DIR)/drop_ports.py

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------
# Synthesis runs again with its own script and -stages added, into a folder
# of its own. The same inputs give the same netlist at any thread count.
EQCHECK_HINT_MARK := ladder.txt
EQCHECK_SYNTH      = SYNTH_SCRIPT=$(SYNTH_SCRIPT) SYNTH_THREADS=$(EQCHECK_THREADS) \
                     $(SYNTH_TOOL) $(EQCHECK_TOOL_DIR)/stages.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
EQCHECK_PNR  = $(PNR_TOOL) -threads $(EQCHECK_THREADS) -no_init -no_splash -exit
EQCHECK_DROP = python3 $(EQCHECK_TOOL_DIR)/drop_ports.py \
               $(foreach port,$(EQCHECK_DROPPED_PORTS),--port $(port))

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# Read as synthesis reads the RTL: one unit a file, macros as black boxes
# declared by their Liberty. $(1) output, $(2) macro libraries, $(3) sources
eqcheck_reference = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) --unit-per-file \
	--threads $(EQCHECK_THREADS) \
	$(foreach lib,$(2),--lib $(lib)) \
	$(foreach macro,$(MACRO_CELLS),--blackbox $(macro)) \
	$(foreach parameter,$(DESIGN_PARAMETERS),-G $(parameter)) \
	$(foreach port,$(EQCHECK_DROPPED_PORTS),--remove-port $(port)) \
	--findings $(1).findings -o $(1) $(3)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real path of the folder, with the inputs one level below.
# Only exit 0 passes, because a real fault can also end as 2 (no answer).
# $(1) folder, $(2) netlist under inputs/, $(3) run name, $(4) equivalent
# or different, $(5) libraries
define eqcheck_prove
	python3 $(EQCHECK_TOOL_DIR)/write_job.py --top $(DESIGN_TOP) \
	    --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) --rss $(EQCHECK_RSS_GB) \
	    $(foreach clock,$(EQCHECK_CLOCKS),--clock $(clock)) \
	    $(foreach constant,$(EQCHECK_CONSTANTS),--constant $(constant)) \
	    $(foreach lib,$(realpath $(5)),--lib $(lib)) \
	    --reference inputs/ref.v --netlist inputs/$(2) --hints stages \
	    --report $(3).json --log $(3).log $(1)/$(3).yaml
	@rm -f $(1)/$(3).json
	(cd -P $(1) && $(EQUIV_TOOL) --config $(3).yaml > $(3).out 2>&1); \
	status=$$?; \
	python3 $(EQCHECK_TOOL_DIR)/summary.py --status $$status --expect $(4) --label "eqcheck $(3)" $(1)/$(3).json
endef

EQCHECK_MUTATE = python3 $(EQCHECK_TOOL_DIR)/swap_pins.py
