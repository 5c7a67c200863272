# ----------------------------------------------------------------------------
# tools.mk : tool commands, versions and fixed options
# ----------------------------------------------------------------------------
SYNTH_THREADS := 8
PNR_THREADS   := 8
VIEW_THREADS  := 4
EQUIV_THREADS := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  := high
SYNTH_VTS     := L SL
SYNTH         = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR_TOOL      := laypnr
PNR_HOOK      := tools/hooks/pnr_setup.tcl
PNR           = $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -no_splash -exit

# The router draws no pictures, so the open viewer does
VIEW          = QT_QPA_PLATFORM=offscreen openroad -threads $(VIEW_THREADS) -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
SIM           = $(SIM_TOOL)
EQUIV         = $(EQUIV_TOOL)

TOOL_FILES    := tools/tools.mk $(SYNTH_SCRIPT) $(PNR_HOOK)

# Names that no hand-off file may carry, as an extended pattern
TOOL_NAMES    := $(SYNTH_TOOL)|$(PNR_TOOL)|$(SIM_TOOL)|$(EQUIV_TOOL)
