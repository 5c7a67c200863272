# ----------------------------------------------------------------------------
# liberty.mk : hand-off Liberty against the routed engine's timing
# ----------------------------------------------------------------------------
LIBERTY_DIR     := $(BUILD)/liberty
LIBERTY_CORNERS := $(VIEW_CORNERS)
LIBERTY_LIMIT   := 10
LIBERTY_THREADS := 4
LIBERTY_DB      := $(FILL_DIR)/fill.odb
LIBERTY_SPEF    := $(ROUTE_DIR)/route.spef
LIBERTY_LEF     := $(VIEWS_DIR)/$(DESIGN).lef
LIBERTY_SCRIPT  := scripts/liberty_ports.tcl

# The views must have been written from these files as they stand
LIBERTY_SOURCES := $(LIBERTY_DB) $(LIBERTY_SPEF) $(SDC_FUNC) constraints/$(DESIGN)_common.sdc

# Negative case: a copy of one model with the setup check of one input pin
# moved later by twice the limit
LIBERTY_SHIFT_CORNER := ss
LIBERTY_SHIFT_PIN    := tgt_in_valid
LIBERTY_SHIFT_TYPE   := setup_rising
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
	@for file in $(LIBERTY_DB) $(LIBERTY_SPEF) $(LIBERTY_LEF) $(foreach corner,$(LIBERTY_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib); do \
	    test -f $$file || { echo "check-liberty: $$file is missing"; exit 1; }; \
	done
	@for file in $(LIBERTY_SOURCES); do \
	    awk -v file=$$file '$$2 == file' $(VIEWS_DIR)/inputs.sha256 | sha256sum --check --status \
	        || { echo "check-liberty: the views were not written from this $$file; run make views"; exit 1; }; \
	done
endef

# One side of the corner in $$corner: flat or model, folder, model Liberty
liberty_session = start=$$SECONDS; log=$(2)/$(1)_$$corner.log; \
    LIBERTY_SIDE=$(1) LIBERTY_CORNER=$$corner LIBERTY_DIR=$(2) LIBERTY_MODEL=$(3) LIBERTY_LEF=$(LIBERTY_LEF) \
    LIBERTY_DB=$(LIBERTY_DB) LIBERTY_SPEF=$(LIBERTY_SPEF) $(PNR) -log $$log $(LIBERTY_SCRIPT) > /dev/null 2>&1 \
    && ! grep -q '^\[ERROR' $$log && test -s $(2)/$(1)_$$corner.ports \
    || { echo "check-liberty: the $(1) timing of $$corner stopped"; grep -E 'ERROR|Error' $$log | tail -5; exit 1; }; \
    echo "check-liberty: $(1) timing of $$corner in $$((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check-liberty:
	$(liberty_inputs)
	@rm -rf $(LIBERTY_DIR) && mkdir -p $(LIBERTY_DIR)
	@for corner in $(LIBERTY_CORNERS); do \
	    $(call liberty_session,flat,$(LIBERTY_DIR),); \
	    $(call liberty_session,model,$(LIBERTY_DIR),$(VIEWS_DIR)/$(DESIGN)_$$corner.lib); \
	done
	python3 scripts/compare_liberty.py --limit $(LIBERTY_LIMIT) $(LIBERTY_DIR) $(LIBERTY_CORNERS)

# The shifted pin's setup must be the one and only miss
check-liberty-negative:
	$(liberty_inputs)
	@rm -rf $(LIBERTY_NEGATIVE_DIR) && mkdir -p $(LIBERTY_NEGATIVE_DIR)
	python3 scripts/shift_liberty.py $(VIEWS_DIR)/$(DESIGN)_$(LIBERTY_SHIFT_CORNER).lib \
	    $(LIBERTY_NEGATIVE_DIR)/$(DESIGN)_$(LIBERTY_SHIFT_CORNER).lib --pin $(LIBERTY_SHIFT_PIN) \
	    --timing-type $(LIBERTY_SHIFT_TYPE) --shift $(LIBERTY_SHIFT)
	@corner=$(LIBERTY_SHIFT_CORNER); \
	$(call liberty_session,flat,$(LIBERTY_NEGATIVE_DIR),); \
	$(call liberty_session,model,$(LIBERTY_NEGATIVE_DIR),$(LIBERTY_NEGATIVE_DIR)/$(DESIGN)_$$corner.lib)
	@log=$(LIBERTY_NEGATIVE_DIR)/compare.log; \
	python3 scripts/compare_liberty.py --limit $(LIBERTY_LIMIT) $(LIBERTY_NEGATIVE_DIR) $(LIBERTY_SHIFT_CORNER) > $$log 2>&1; \
	status=$$?; cat $$log; \
	misses=$$(grep -E '^ +MISS ' $$log); \
	if [ $$status -ne 1 ] || ! grep -q '^LIBERTY FAIL' $$log || [ $$(grep -c . <<< "$$misses") -ne 1 ] \
	    || ! grep -qE '^ +MISS $(LIBERTY_SHIFT_PIN) +setup ' <<< "$$misses"; then \
	    echo "check-liberty-negative: the shifted model did not fail at $(LIBERTY_SHIFT_PIN) setup alone"; exit 1; \
	fi; \
	echo "check-liberty-negative: the shifted model fails at $(LIBERTY_SHIFT_PIN) setup alone, as it must"
