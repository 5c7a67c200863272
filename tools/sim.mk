# ----------------------------------------------------------------------------
# sim.mk : four-state simulation of the RTL after reset
# ----------------------------------------------------------------------------
XPROP_DIR := build/xprop

.PHONY: check-xprop check-xprop-negative

check-xprop check-xprop-negative: SHELL := /bin/bash

$(XPROP_DIR)/files.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + [m["model"] for m in d["macros"]]))' > $@.new
	@echo tests/cells/ICGx8DC_ASAP7_75t_L.sv >> $@.new
	@echo tests/xprop/cgh_xprop_tb.sv >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Poppy runs four-state from unknown registers, and exits 1 on $error
check-xprop: $(XPROP_DIR)/files.f
	$(SIM) sim -f $< --top cgh_xprop_tb --threads 4 --seed 1 > $(XPROP_DIR)/xprop.log 2>&1; \
	status=$$?; grep -E 'XPROP' $(XPROP_DIR)/xprop.log; \
	[ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log

check-xprop-negative: $(XPROP_DIR)/files.f
	$(SIM) sim -f $< --top cgh_xprop_tb --threads 4 --seed 1 +skip_reset > $(XPROP_DIR)/negative.log 2>&1; \
	status=$$?; grep -E 'XPROP' $(XPROP_DIR)/negative.log | head -3; \
	if [ $$status -ne 0 ] && grep -q 'XPROP FAIL' $(XPROP_DIR)/negative.log; then \
	    echo "check-xprop-negative: the unreset engine fails, as it must"; \
	else \
	    echo "check-xprop-negative: the unreset engine passed"; exit 1; \
	fi
