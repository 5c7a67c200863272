# ----------------------------------------------------------------------------
# vt.mk : SLVT share of the final netlist
# ----------------------------------------------------------------------------
VT_NETLIST ?= $(FILL_DIR)/$(DESIGN).v
VT_LIMIT   ?= 25
VT_REPORT  ?= $(FILL_DIR)/vt_share.rpt
VT_LEFS    := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(macro).lef)

VT_SHARE = python3 scripts/vt_share.py $(VT_NETLIST) --lef $(VT_LEFS)

.PHONY: check-vt check-vt-negative

check-vt check-vt-negative: SHELL := /bin/bash

define vt_inputs
	@test -f $(VT_NETLIST) || { echo "check-vt: $(VT_NETLIST) is missing; run make fill"; exit 1; }
endef

check-vt:
	$(vt_inputs)
	$(VT_SHARE) --limit $(VT_LIMIT) | tee $(VT_REPORT); exit $${PIPESTATUS[0]}

# A limit of 1% must fail on the same netlist
check-vt-negative:
	$(vt_inputs)
	@$(VT_SHARE) --limit 1 > $(VT_REPORT:.rpt=_negative.log); \
	status=$$?; log=$(VT_REPORT:.rpt=_negative.log); tail -1 $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^VT FAIL: SLVT .* limit 1%$$' $$log; then \
	    echo "check-vt-negative: a limit of 1% did not fail the check"; exit 1; \
	fi; \
	echo "check-vt-negative: a limit of 1% fails the check, as it must"
