# ----------------------------------------------------------------------------
# flat.mk : flat timing of the joint level with both engines inside
# ----------------------------------------------------------------------------
# pair.mk is read after this file, so its names are expanded late here
FLAT_DIR         = $(PAIR_BUILD)/flat
FLAT_CORNERS    := ss ff
FLAT_THREADS    := 4
FLAT_SCRIPT     := scripts/flat_timing.tcl
FLAT_SDC         = $(PAIR_SDC_FUNC) constraints/$(PAIR)_flat.sdc

# Negative case: a setup uncertainty that no path across the joint can meet
FLAT_NEGATIVE_CORNER      := ss
FLAT_NEGATIVE_UNCERTAINTY := 400
FLAT_NEGATIVE_DIR          = $(FLAT_DIR)/negative

# Each layout output with the stamp of the stage that read it. The stamp must
# hold the output's checksum as it stands, so that the netlists, parasitics
# and clock arrivals all come from one build. A stamp line is found by the
# stage folder and file name, because the pair may have read the views from
# another engine folder with the same contents.
FLAT_SOURCES = \
    $(FILL_DIR)/inputs.sha256:$(ROUTE_DIR)/route.odb \
    $(VIEWS_DIR)/inputs.sha256:$(FILL_DIR)/fill.odb \
    $(VIEWS_DIR)/inputs.sha256:$(ROUTE_DIR)/route.spef \
    $(PAIR_PLACE_DIR)/inputs.sha256:$(VIEWS_DIR)/$(DESIGN)_ss.lib \
    $(PAIR_PLACE_DIR)/inputs.sha256:$(VIEWS_DIR)/$(DESIGN)_ff.lib \
    $(PAIR_PLACE_DIR)/inputs.sha256:$(VIEWS_DIR)/$(DESIGN)_ss.arrival.tcl \
    $(PAIR_PLACE_DIR)/inputs.sha256:$(VIEWS_DIR)/$(DESIGN)_ff.arrival.tcl \
    $(PAIR_ROUTE_DIR)/inputs.sha256:$(PAIR_PLACE_DIR)/place.odb \
    $(PAIR_FILL_DIR)/inputs.sha256:$(PAIR_ROUTE_DIR)/route.odb

FLAT_ENV = DESIGN_TOP=$(PAIR) FLAT_SDC="$(FLAT_SDC)" CHIP_CLOCK=$(PAIR_ROUTE_DIR)/chip_clock.tcl \
    FLAT_ENGINE_NETLIST=$(FILL_DIR)/$(DESIGN).v FLAT_ENGINE_SPEF=$(ROUTE_DIR)/route.spef \
    FLAT_PAIR_NETLIST=$(PAIR_FILL_DIR)/$(PAIR).v FLAT_PAIR_SPEF=$(PAIR_ROUTE_DIR)/route.spef

.PHONY: check-flat check-flat-negative

check-flat check-flat-negative: SHELL := /bin/bash
check-flat check-flat-negative: PNR_THREADS = $(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# The layouts are only read here, never rebuilt
define flat_inputs
	@for entry in $(FLAT_SOURCES); do \
	    stamp=$${entry%%:*}; file=$${entry#*:}; \
	    test -f $$stamp && test -f $$file || { echo "check-flat: $$file or $$stamp is missing"; exit 1; }; \
	    name=/$$(basename $$(dirname $$file))/$$(basename $$file); \
	    recorded=$$(awk -v name=$$name 'substr($$2, length($$2) - length(name) + 1) == name { print $$1 }' $$stamp); \
	    [ "$$recorded" = "$$(sha256sum < $$file | cut -d ' ' -f 1)" ] \
	        || { echo "check-flat: $$(dirname $$stamp) was not built from $$file as it stands"; exit 1; }; \
	done
endef

# One corner in $$corner into folder $(1), with the settings $(2). Exit 0
# meets every figure, and a session that wrote no table stopped before its
# figures.
flat_session = start=$$SECONDS; log=$(1)/flat_$$corner.log; table=$(1)/flat_$$corner.rpt; \
    SIGNOFF_CORNER=$${corner^^} FLAT_DIR=$(1) $(FLAT_ENV) $(2) $(PNR) -log $$log $(FLAT_SCRIPT) > /dev/null 2>&1; \
    status=$$?; \
    if [ ! -s $$table ]; then \
        echo "check-flat: the $$corner session stopped (exit $$status)"; grep -E '^flat_timing:|ERROR|Error' $$log | tail -5; \
        [ $$status -ne 0 ] || status=2; \
    fi; \
    echo "check-flat: $$corner in $$((SECONDS - start)) s, exit $$status"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check-flat:
	$(flat_inputs)
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$(FLAT_DIR),); \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	report=$(FLAT_DIR)/flat.rpt; \
	{ echo "# $(PAIR_BUILD) with $(BUILD) inside, $$(date -u '+%F %H:%M') UTC"; \
	  first=1; \
	  for corner in $(FLAT_CORNERS); do \
	      table=$(FLAT_DIR)/flat_$$corner.rpt; \
	      if [ -s $$table ]; then tail -n +$$first $$table; first=2; \
	      else echo "$$corner stopped before its figures"; fi; \
	  done; \
	  [ $$failed -eq 0 ] && echo "FLAT PASS" || echo "FLAT FAIL"; } > $$report; \
	cat $$report; \
	if [ $$failed -ne 0 ]; then grep ' FAIL$$' $$report; exit 1; fi

# The raised uncertainty must fail the joint's setup, and that through a miss
check-flat-negative:
	$(flat_inputs)
	@rm -rf $(FLAT_NEGATIVE_DIR) && mkdir -p $(FLAT_NEGATIVE_DIR)
	@corner=$(FLAT_NEGATIVE_CORNER); \
	$(call flat_session,$(FLAT_NEGATIVE_DIR),FLAT_SETUP_UNCERTAINTY=$(FLAT_NEGATIVE_UNCERTAINTY)); \
	[ -s $$table ] && cat $$table; \
	if [ $$status -ne 1 ] || ! grep -qE '^joint setup slack .* FAIL$$' $$table; then \
	    echo "check-flat-negative: a setup uncertainty of $(FLAT_NEGATIVE_UNCERTAINTY) ps did not fail the joint"; exit 1; \
	fi; \
	echo "check-flat-negative: a setup uncertainty of $(FLAT_NEGATIVE_UNCERTAINTY) ps fails the joint, as it must"
