# ----------------------------------------------------------------------------
# ci.mk : continuous integration steps of the engine
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/cgh.toml
PLACED_DEF     ?= build/cgh/place/place.def
FLOORPLAN_DEF  ?= build/cgh/floorplan/floorplan.def
CI_DIR         ?= build/ci
CI_CORES       ?= 8

# Mutants run from the first landing whose testbench passes
CI_MUTANTS     ?= yes

CI_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

PAIR_CONFIG    ?= signoff/cgh_pair.toml
PAIR_PLACED_DEF ?= build/cgh_pair/place/place.def

# Two lanes run side by side: the simulations and proofs of the RTL, and the
# layout chain from synthesis to the pair, whose steps need the ones before
CI_FUNCTION_STEPS := ci-lock ci-function $(if $(filter yes,$(CI_MUTANTS)),ci-mutants) \
                     ci-model ci-units ci-xprop ci-pair-function
CI_LAYOUT_STEPS   := ci-layout ci-floorplan ci-clock ci-handoff ci-early ci-equiv \
                     ci-pair-layout ci-pair-timing ci-pair-early ci-pair-equiv ci-flat
CI_STEPS          := $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS)
CI_LANES          := function layout

# The steps are named here, not through CI_STEPS, so that a step named in a
# lane without a rule of its own fails
.PHONY: ci ci-lane ci-lock ci-function ci-mutants ci-model ci-units ci-xprop ci-pair-function \
        ci-layout ci-floorplan ci-clock ci-handoff ci-early ci-equiv ci-pair-layout ci-pair-timing \
        ci-pair-early ci-pair-equiv ci-flat \
        check-floorplan check-floorplan-negative check-route check-route-negative

ci ci-% check-floorplan check-floorplan-negative check-route check-route-negative: SHELL := /bin/bash

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Every step runs, so that one report shows all that failed. Each lane
# writes its own log, printed whole once both lanes have ended.
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/lane_*.log $(CI_DIR)/lane_*.txt; start=$$SECONDS; \
	for lane in $(CI_LANES); do \
	    $(CI_MAKE) ci-lane LANE=$$lane > $(CI_DIR)/lane_$$lane.log 2>&1 & \
	done; \
	wait; \
	for lane in $(CI_LANES); do \
	    echo "======== lane $$lane"; cat $(CI_DIR)/lane_$$lane.log; \
	done; \
	echo "======== steps"; cat $(foreach lane,$(CI_LANES),$(CI_DIR)/lane_$(lane).txt); \
	passed=$$(grep -c ' passed ' $(foreach lane,$(CI_LANES),$(CI_DIR)/lane_$(lane).txt) | awk -F: '{n += $$2} END {print n}'); \
	failed=$$(grep -c ' FAILED ' $(foreach lane,$(CI_LANES),$(CI_DIR)/lane_$(lane).txt) | awk -F: '{n += $$2} END {print n}'); \
	total=$$(echo $(CI_STEPS) | wc -w); \
	if [ $$((passed + failed)) -ne $$total ]; then \
	    echo "ci: $$((total - passed - failed)) steps gave no result"; failed=$$((total - passed)); \
	fi; \
	echo "$$passed passed, $$failed failed$(if $(filter yes,$(CI_MUTANTS)),,$(comma) 1 skipped) in $$((SECONDS - start)) s" \
	    | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# One lane's steps in order, each with its time
ci-lane:
	@for step in $(CI_$(shell echo $(LANE) | tr a-z A-Z)_STEPS); do \
	    echo "==== $$step"; begin=$$SECONDS; \
	    if $(CI_MAKE) $$step; then verdict=passed; else verdict=FAILED; fi; \
	    echo "==== $$step $$verdict"; \
	    printf '%-20s %s %5d s\n' $$step $$verdict $$((SECONDS - begin)) >> $(CI_DIR)/lane_$(LANE).txt; \
	done

comma := ,

# A run passes with SIGNOFF PASS, OPEN (every miss on signoff/pending) or
# PARTIAL (checks left out), and fails with FAIL or ERROR
define signoff_step
	@mkdir -p $(CI_DIR)
	signoff run -j $(CI_CORES) $(or $(3),$(SIGNOFF_CONFIG)) $(1) --out build/signoff/ci-$(2) 2>&1 | tee $(CI_DIR)/$(2).log; \
	status=$${PIPESTATUS[0]}; \
	grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' $(CI_DIR)/$(2).log && [ $$status -eq 0 ]
endef

ci-lock:
	signoff lock

# Coverage runs from the RTL freeze on
ci-function:
	$(call signoff_step,--only lock$(comma)design$(comma)bench$(comma)coverage,function)

ci-mutants:
	$(call signoff_step,--only mutants,mutants)

ci-model:
	$(CI_MAKE) check-model check-cases

ci-units:
	$(CI_MAKE) check-units

ci-xprop:
	$(CI_MAKE) check-xprop check-xprop-negative

# The flow runs at full size through detailed routing
ci-layout:
	$(CI_MAKE) route picture check-route check-route-negative

ci-clock:
	$(CI_MAKE) check-clock check-clock-negative

# Final netlist and hand-off views of the routed engine, and the checks of
# the targets that sign-off does not measure
ci-handoff:
	$(CI_MAKE) fill views handoff
	$(CI_MAKE) check-scan check-scan-negative check-pins check-pins-negative \
	    check-vt check-vt-negative check-liberty check-liberty-negative \
	    check-handoff check-handoff-negative

# ----------------------------------------------------------------------------
# Joint level
# ----------------------------------------------------------------------------
ci-pair-function:
	$(call signoff_step,--only lock$(comma)design$(comma)bench,pair-function,$(PAIR_CONFIG))

# The pair's route stage fails on overflow, router markers and unrouted nets,
# and fill writes the netlist that the proof takes
ci-pair-layout:
	$(CI_MAKE) pair-fill

# The pair's ports are timed by sign-off on the engines' models
ci-pair-timing:
	$(call signoff_step,--only sdc$(comma)constrained$(comma)exceptions$(comma)parasitics$(comma)slack,pair-timing,$(PAIR_CONFIG))

ci-pair-early:
	$(call signoff_step,--early $(PAIR_PLACED_DEF),pair-early,$(PAIR_CONFIG))

ci-pair-equiv:
	$(CI_MAKE) pair-equiv pair-equiv-negative

# Both engines' routed netlists and wires inside the pair, across the joint
ci-flat:
	$(CI_MAKE) check-flat check-flat-negative

ci-early:
	$(call signoff_step,--early $(PLACED_DEF),early)

ci-floorplan: check-floorplan check-floorplan-negative

ci-equiv:
	$(CI_MAKE) equiv equiv-negative

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK = PLACED_DEF=$(1) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan:
	@mkdir -p $(CI_DIR)
	$(call FLOORPLAN_CHECK,$(PLACED_DEF)) > $(CI_DIR)/floorplan.log 2>&1; \
	status=$$?; grep -Ev '^\[INFO ' $(CI_DIR)/floorplan.log; [ $$status -eq 0 ]

# Each broken copy of the placed DEF must fail its rule, which the placed DEF
# itself passes
NEGATIVE_DIR = $(CI_DIR)/floorplan_negative

check-floorplan-negative:
	@mkdir -p $(NEGATIVE_DIR)
	$(call FLOORPLAN_CHECK,$(PLACED_DEF)) > $(NEGATIVE_DIR)/good.log 2>&1 || true
	@for case in pin:pins macro:macros outline:outline; do \
	    name=$${case%%:*}; rule=$${case##*:}; \
	    python3 tests/floorplan/bad_def.py $$name $(PLACED_DEF) $(NEGATIVE_DIR)/$$name.def || exit 1; \
	    $(call FLOORPLAN_CHECK,$(NEGATIVE_DIR)/$$name.def) > $(NEGATIVE_DIR)/$$name.log 2>&1; \
	    status=$$?; \
	    grep -E -A2 "^(PASS|FAIL|OPEN) +$$rule " $(NEGATIVE_DIR)/$$name.log; \
	    if ! grep -Eq "^PASS +$$rule " $(NEGATIVE_DIR)/good.log; then \
	        echo "check-floorplan-negative: $$rule does not pass on $(PLACED_DEF) itself"; exit 1; \
	    fi; \
	    if [ $$status -eq 0 ] || ! grep -Eq "^FAIL +$$rule " $(NEGATIVE_DIR)/$$name.log; then \
	        echo "check-floorplan-negative: the $$name case did not fail $$rule"; exit 1; \
	    fi; \
	    echo "check-floorplan-negative: the $$name case fails $$rule, as it must"; \
	done

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
ROUTE_REPORTS ?= build/cgh/route

# Overflow, router markers, antennas, unrouted nets and slack at SS and FF
check-route:
	python3 scripts/check_route.py $(ROUTE_REPORTS)

# A copy of the reports with three router markers must fail
check-route-negative:
	@mkdir -p $(CI_DIR)/route_negative
	cp $(ROUTE_REPORTS)/route.rpt $(ROUTE_REPORTS)/slack.rpt $(CI_DIR)/route_negative/
	sed -i -E 's/^(router markers +)0$$/\13/' $(CI_DIR)/route_negative/route.rpt
	@if python3 scripts/check_route.py $(CI_DIR)/route_negative; then \
	    echo "check-route-negative: three router markers passed"; exit 1; \
	fi; \
	echo "check-route-negative: three router markers fail the check, as it must"
