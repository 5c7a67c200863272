# ----------------------------------------------------------------------------
# clock.mk : clock tree limits of a built layout
# ----------------------------------------------------------------------------
# The check takes the last stage with a database, and that stage's SPEF
# where routing wrote one
CLOCK_STAGE_ORDER := cts route
CLOCK_STAGE ?= $(or $(lastword $(foreach stage,$(CLOCK_STAGE_ORDER),$(if $(wildcard $(BUILD)/$(stage)/$(stage).odb),$(stage)))),cts)
CLOCK_DB    ?= $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb
CLOCK_SPEF  ?= $(wildcard $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).spef)
CLOCK_LOG   := $(BUILD)/$(CLOCK_STAGE)/clock_check

CLOCK_CHECK = CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(PNR) scripts/clock_report.tcl

.PHONY: check-clock check-clock-negative

check-clock check-clock-negative: SHELL := /bin/bash

check-clock: $(CLOCK_DB)
	$(CLOCK_CHECK) > $(CLOCK_LOG).log 2>&1; \
	status=$$?; sed -n '/^clock_report: .*parasitics/,$$p' $(CLOCK_LOG).log; [ $$status -eq 0 ]

# A skew limit of 1 ps must fail on the same database that passes above
check-clock-negative: $(CLOCK_DB)
	CLOCK_SKEW_LIMIT=1 $(CLOCK_CHECK) > $(CLOCK_LOG)_negative.log 2>&1; \
	status=$$?; grep -E '^skew clk |over their limits' $(CLOCK_LOG)_negative.log; \
	if [ $$status -ne 1 ] || ! grep -q '^skew clk .*FAIL$$' $(CLOCK_LOG)_negative.log; then \
	    echo "check-clock-negative: a skew limit of 1 ps did not fail the check"; exit 1; \
	fi; \
	echo "check-clock-negative: a skew limit of 1 ps fails the check, as it must"
