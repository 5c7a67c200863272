# ----------------------------------------------------------------------------
# pins.mk : west and east stream pins of the hand-off LEF
# ----------------------------------------------------------------------------
PINS_LEF      ?= $(VIEWS_DIR)/$(DESIGN).lef
PINS_DEF      ?= $(FILL_DIR)/fill.def
PINS_REPORT   ?= $(VIEWS_DIR)/pin_report.rst
PINS_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PINS_TRACKS   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

PIN_REPORT = python3 scripts/pin_report.py --tech-lef $(PINS_TECH_LEF) --tracks $(PINS_TRACKS) --def $(PINS_DEF)

# The negative case moves one east pin up by one M4 track (um)
PINS_NEGATIVE_DIR := $(BUILD)/pins_negative
PINS_MOVED_PIN    := tgt_out_valid
PINS_MOVED_TWIN   := $(subst tgt_out_,tgt_in_,$(PINS_MOVED_PIN))
PINS_MOVED_STEP   := 0.048

.PHONY: check-pins check-pins-negative

check-pins check-pins-negative: SHELL := /bin/bash

# The views are written from the filled layout, so a LEF older than the DEF
# belongs to an earlier layout
define pins_inputs
	@test -f $(PINS_LEF) || { echo "check-pins: $(PINS_LEF) is missing; run make views"; exit 1; }
	@test -f $(PINS_DEF) || { echo "check-pins: $(PINS_DEF) is missing; run make fill"; exit 1; }
	@test $(PINS_LEF) -nt $(PINS_DEF) \
	    || { echo "check-pins: $(PINS_LEF) is older than $(PINS_DEF); run make views"; exit 1; }
endef

check-pins:
	$(pins_inputs)
	$(PIN_REPORT) --lef $(PINS_LEF) --report $(PINS_REPORT)

# The moved pin must fail both its pair and the comparison with the DEF
check-pins-negative:
	$(pins_inputs)
	@mkdir -p $(PINS_NEGATIVE_DIR)
	awk -v pin='$(PINS_MOVED_PIN)' -v step=$(PINS_MOVED_STEP) \
	    '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	     inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + step); $$5 = sprintf("%.3f", $$5 + step); inside = 0 } \
	     { print }' $(PINS_LEF) > $(PINS_NEGATIVE_DIR)/$(DESIGN).lef
	@if cmp -s $(PINS_LEF) $(PINS_NEGATIVE_DIR)/$(DESIGN).lef; then \
	    echo "check-pins-negative: the copy of $(PINS_LEF) did not change"; exit 1; \
	fi
	@$(PIN_REPORT) --lef $(PINS_NEGATIVE_DIR)/$(DESIGN).lef --report $(PINS_NEGATIVE_DIR)/pin_report.rst \
	    > $(PINS_NEGATIVE_DIR)/pin_report.log; \
	status=$$?; log=$(PINS_NEGATIVE_DIR)/pin_report.log; cat $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^PINS FAIL' $$log \
	    || ! grep -qF 'FAIL $(PINS_MOVED_TWIN) and $(PINS_MOVED_PIN) differ in y' $$log \
	    || ! grep -qF 'FAIL LEF and DEF disagree: $(PINS_MOVED_PIN) differs in shapes' $$log; then \
	    echo "check-pins-negative: $(PINS_MOVED_PIN) one track up did not fail the check"; exit 1; \
	fi; \
	echo "check-pins-negative: $(PINS_MOVED_PIN) one track up fails the check, as it must"
