# ----------------------------------------------------------------------------
# liberty.mk : hand-off Liberty against the routed engine's timing
# ----------------------------------------------------------------------------
LIBERTY_DIR     := $(BUILD)/liberty
LIBERTY_MODES   := $(VIEW_MODES)
LIBERTY_CORNERS := $(VIEW_CORNERS)
LIBERTY_LIMIT   := 10
LIBERTY_THREADS := 4
LIBERTY_DB      := $(FILL_DIR)/fill.odb
LIBERTY_SPEF    := $(ROUTE_DIR)/route.spef
LIBERTY_LEF     := $(VIEWS_DIR)/$(DESIGN).lef
LIBERTY_SCRIPT  := scripts/liberty_ports.tcl

# The views must have been written from these files as they stand
LIBERTY_SOURCES := $(LIBERTY_DB) $(LIBERTY_SPEF) $(SDC_FILES) flow/views.tcl

# Negative cases: a copy of one model with one check of one input pin moved
# later by twice the limit
LIBERTY_SHIFT        := 20
LIBERTY_NEGATIVE_DIR := $(LIBERTY_DIR)/negative

.PHONY: check-liberty check-liberty-negative

check-liberty check-liberty-negative: SHELL := /bin/bash
check-liberty check-liberty-negative: PNR_THREADS = $(LIBERTY_THREADS)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Only the outputs of the layout and views are read here, never rebuilt, so
# a missing or stale one stops the check
define liberty_inputs
	@for file in $(LIBERTY_DB) $(LIBERTY_SPEF) $(LIBERTY_LEF) $(VIEW_LIBS); do \
	    test -f $$file || { echo "check-liberty: $$file is missing"; exit 1; }; \
	done
	@for file in $(LIBERTY_SOURCES); do \
	    awk -v file=$$file '$$2 == file' $(VIEWS_DIR)/inputs.sha256 | sha256sum --check --status \
	        || { echo "check-liberty: the views were not written from this $$file; run make views"; exit 1; }; \
	done
endef

# One side: flat or model, mode, corner, folder, model Liberty. Each mode
# reads its own constraints, as the views did.
liberty_session = start=$$SECONDS; log=$(4)/$(1)_$(2)_$(3).log; \
    SDC_FUNC=constraints/$(DESIGN)_$(2).sdc LIBERTY_SIDE=$(1) LIBERTY_MODE=$(2) LIBERTY_CORNER=$(3) \
    LIBERTY_DIR=$(4) LIBERTY_MODEL=$(5) LIBERTY_LEF=$(LIBERTY_LEF) LIBERTY_DB=$(LIBERTY_DB) \
    LIBERTY_SPEF=$(LIBERTY_SPEF) $(PNR) -log $$log $(LIBERTY_SCRIPT) > /dev/null 2>&1 \
    && ! grep -q '^\[ERROR' $$log && test -s $(4)/$(1)_$(2)_$(3).ports \
    || { echo "check-liberty: the $(1) timing of $(2) $(3) stopped"; grep -E 'ERROR|Error' $$log | tail -5; exit 1; }; \
    echo "check-liberty: $(1) timing of $(2) $(3) in $$((SECONDS - start)) s";

# Both sides: mode, corner, folder, model Liberty
liberty_sides = $(call liberty_session,flat,$(1),$(2),$(3),) $(call liberty_session,model,$(1),$(2),$(3),$(4))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check-liberty:
	$(liberty_inputs)
	@rm -rf $(LIBERTY_DIR) && mkdir -p $(LIBERTY_DIR)
	@$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_sides,$(mode),$(corner),$(LIBERTY_DIR),$(call view_lib,$(mode),$(corner)))))
	python3 scripts/compare_liberty.py --limit $(LIBERTY_LIMIT) $(addprefix --mode ,$(LIBERTY_MODES)) $(LIBERTY_DIR) $(LIBERTY_CORNERS)

# ----------------------------------------------------------------------------
# Negative cases
# ----------------------------------------------------------------------------
# One case: mode, corner, pin, timing group, and the check that must be the
# one and only miss
define liberty_negative
	@rm -rf $(LIBERTY_NEGATIVE_DIR)/$(1) && mkdir -p $(LIBERTY_NEGATIVE_DIR)/$(1)
	python3 scripts/shift_liberty.py $(call view_lib,$(1),$(2)) \
	    $(LIBERTY_NEGATIVE_DIR)/$(1)/$(notdir $(call view_lib,$(1),$(2))) --pin '$(3)' \
	    --timing-type $(4) --shift $(LIBERTY_SHIFT)
	@$(call liberty_sides,$(1),$(2),$(LIBERTY_NEGATIVE_DIR)/$(1),$(LIBERTY_NEGATIVE_DIR)/$(1)/$(notdir $(call view_lib,$(1),$(2))))
	@log=$(LIBERTY_NEGATIVE_DIR)/$(1)/compare.log; \
	python3 scripts/compare_liberty.py --limit $(LIBERTY_LIMIT) --mode $(1) $(LIBERTY_NEGATIVE_DIR)/$(1) $(2) > $$log 2>&1; \
	status=$$?; cat $$log; \
	misses=$$(grep -E '^ +MISS ' $$log); \
	if [ $$status -ne 1 ] || ! grep -q '^LIBERTY FAIL' $$log || [ $$(grep -c . <<< "$$misses") -ne 1 ] \
	    || ! awk -v pin='$(3)' -v check=$(5) '$$2 == pin && $$4 == check { found = 1 } END { exit !found }' <<< "$$misses"; then \
	    echo "check-liberty-negative: the shifted $(1) model did not fail at $(3) $(5) alone"; exit 1; \
	fi; \
	echo "check-liberty-negative: the shifted $(1) model fails at $(3) $(5) alone, as it must"
endef

# A functional model's setup at the core clock, and the hold of the chain
# that shifts on the register clock
check-liberty-negative:
	$(liberty_inputs)
	$(call liberty_negative,func,ss,tgt_in_valid,setup_rising,setup)
	$(call liberty_negative,shift,ss,scan_in[16],hold_rising,hold)
