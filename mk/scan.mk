# ----------------------------------------------------------------------------
# scan.mk : inputs of the scan shift simulation
# ----------------------------------------------------------------------------
SCAN_DIR          := build/scan
SCAN_NETLIST      ?= $(BUILD)/fill/$(DESIGN).v
SCAN_REPORT       ?= $(BUILD)/cts/scan_chains.rpt
SCAN_ORDER        ?= $(BUILD)/cts/scan_order.txt
SCAN_CHAINS       := 17
SCAN_KIT_MODELS   := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACRO_MODELS  = $(call json,m["model"] for m in d["macros"])
SCAN_BENCH        := tests/scan/cgh_scan_tb.sv
SCAN_SCRIPT       := scripts/scan_shift.py

# Negative cases: two neighbours in one core chain trade their SI nets, and
# the register chain is claimed one flop longer than reported
SCAN_SWAP_CHAIN    ?= 3
SCAN_SWAP_POSITION ?= 1000
SCAN_LONGER_CHAIN  ?= 16

.PHONY: scan-inputs scan-negative-inputs

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The chain report comes from the clock tree stage and the netlist from fill,
# so a netlist older than the report belongs to an earlier layout
scan-inputs:
	@test -f $(SCAN_NETLIST) || { echo "scan: $(SCAN_NETLIST) is missing; run make fill"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "scan: $(SCAN_REPORT) is missing; run make cts"; exit 1; }
	@test $(SCAN_NETLIST) -nt $(SCAN_REPORT) \
	    || { echo "scan: $(SCAN_NETLIST) is older than $(SCAN_REPORT); run make fill"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 $(SCAN_SCRIPT) models $(SCAN_NETLIST) --kit $(SCAN_KIT_MODELS) --output $(SCAN_DIR)/cells.v
	python3 $(SCAN_SCRIPT) chains $(SCAN_REPORT) --chains $(SCAN_CHAINS) --output $(SCAN_DIR)/cgh_scan_chains_pkg.sv
	$(call scan_files,$(SCAN_DIR),$(SCAN_NETLIST))

scan-negative-inputs: scan-inputs
	@test -f $(SCAN_ORDER) || { echo "scan: $(SCAN_ORDER) is missing; run make cts"; exit 1; }
	@mkdir -p $(SCAN_DIR)/swapped $(SCAN_DIR)/longer
	python3 $(SCAN_SCRIPT) swap $(SCAN_NETLIST) --order $(SCAN_ORDER) --chain $(SCAN_SWAP_CHAIN) \
	    --position $(SCAN_SWAP_POSITION) --output $(SCAN_DIR)/swapped/$(DESIGN).v
	cp $(SCAN_DIR)/cgh_scan_chains_pkg.sv $(SCAN_DIR)/swapped/
	$(call scan_files,$(SCAN_DIR)/swapped,$(SCAN_DIR)/swapped/$(DESIGN).v)
	python3 $(SCAN_SCRIPT) chains $(SCAN_REPORT) --chains $(SCAN_CHAINS) --longer $(SCAN_LONGER_CHAIN) \
	    --output $(SCAN_DIR)/longer/cgh_scan_chains_pkg.sv
	$(call scan_files,$(SCAN_DIR)/longer,$(SCAN_NETLIST))

# File list of one run: cell models, macros, chain package, netlist, bench
define scan_files
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) $(1)/cgh_scan_chains_pkg.sv $(2) $(SCAN_BENCH) > $(1)/files.f
endef
