# ----------------------------------------------------------------------------
# handoff.mk : standalone hand-off constraints and their check
# ----------------------------------------------------------------------------
HANDOFF_SDC_DIR   := $(BUILD)/handoff_constraints
HANDOFF_TEMPLATES := $(foreach mode,$(VIEW_MODES),handoff/$(DESIGN)_$(mode).sdc.in)
HANDOFF_SDCS      := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_THREADS   := 4
HANDOFF_LIMIT     := 1
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check

.PHONY: handoff-constraints check-handoff check-handoff-negative

handoff-constraints check-handoff check-handoff-negative: SHELL := /bin/bash
handoff-constraints check-handoff check-handoff-negative: PNR_THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# One session a mode and corner, on the layout and the flow's constraints
# that sign-off reads. Each fills the mode's template with the arrival of the
# reference registers and the ports' clock reconvergence credits.
handoff_session = start=$$SECONDS; log=$(HANDOFF_SDC_DIR)/$(1)_$(2).log; \
    SDC_FUNC=constraints/$(DESIGN)_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_TEMPLATE=handoff/$(DESIGN)_$(1).sdc.in HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc \
    HANDOFF_DB=$(FILL_DIR)/fill.odb HANDOFF_SPEF=$(ROUTE_DIR)/route.spef \
    $(PNR) -log $$log scripts/handoff_constraints.tcl > /dev/null 2>&1 \
    && ! grep -q '^\[ERROR' $$log && test -s $(HANDOFF_SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc \
    || { echo "handoff-constraints: the $(1) constraints of $(2) stopped"; grep -E 'ERROR|Error' $$log | tail -5; exit 1; }; \
    echo "handoff-constraints: $(1) $(2) in $$((SECONDS - start)) s, $$(grep -c '^set_.* -clock' $(HANDOFF_SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc) port delays";

handoff-constraints: $(FILL_DIR)/fill.odb
	@rm -rf $(HANDOFF_SDC_DIR) && mkdir -p $(HANDOFF_SDC_DIR)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call handoff_session,$(mode),$(corner))))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The package must read alone on another machine, so its constraints name
# no file, flow variable, tool or helper, and leave no template field
HANDOFF_FORBIDDEN := source|::|\$$|/opt/|/usr/|\.tcl|@[A-Z_]+@|at_mean_arrival|mean_clock_arrival|clock_tree_built|scan_ports_timed|sdc_without_drivers|signoff|$(TOOL_NAMES)

handoff_lint = for sdc in $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(mode)_$(corner).sdc)); do \
        test -s $$sdc || { echo "check-handoff: $$sdc is missing"; exit 1; }; \
        if grep -v '^\#' $$sdc | grep -nE '$(HANDOFF_FORBIDDEN)' > $(2).lint; then \
            echo "check-handoff: $$sdc does not read alone:"; head -5 $(2).lint; exit 1; \
        fi; \
    done; echo "check-handoff: the constraints in $(1) name nothing outside the package"

# The kit's standard cells of one corner, as synthesis and the layout use
# them, and the macros' models
handoff_libs = $(foreach flavour,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
    OA_$(flavour)_$(1)_nldm_211120.lib.gz SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
    SEQ_$(flavour)_$(1)_nldm_220123.lib)) $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

corner_tag = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# One side: flow or package, mode, corner, folder, package folder. The
# package side is a plain session that reads nothing of the flow.
handoff_check_session = start=$$SECONDS; log=$(4)/$(1)_$(2)_$(3).log; \
    $(if $(filter flow,$(1)),SDC_FUNC=constraints/$(DESIGN)_$(2).sdc HANDOFF_DB=$(FILL_DIR)/fill.odb HANDOFF_SPEF=$(ROUTE_DIR)/route.spef,env -i PATH="$$PATH" HOME="$$HOME") \
    HANDOFF_SIDE=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CHECK_DIR=$(4) HANDOFF_PACKAGE=$(5) \
    HANDOFF_LIBS="$(call handoff_libs,$(call corner_tag,$(3)))" $(PNR) -log $$log scripts/handoff_ports.tcl > /dev/null 2>&1 \
    && ! grep -q '^\[ERROR' $$log && test -s $(4)/$(1)_$(2)_$(3).ports \
    || { echo "check-handoff: the $(1) timing of $(2) $(3) stopped"; grep -E 'ERROR|Error' $$log | tail -5; exit 1; }; \
    echo "check-handoff: $(1) timing of $(2) $(3) in $$((SECONDS - start)) s";

handoff_sides = $(call handoff_check_session,flow,$(1),$(2),$(3),$(4)) $(call handoff_check_session,package,$(1),$(2),$(3),$(4))

define handoff_inputs
	@for file in $(FILL_DIR)/fill.odb $(ROUTE_DIR)/route.spef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef; do \
	    test -f $$file || { echo "check-handoff: $$file is missing; run make handoff"; exit 1; }; \
	done
	@cmp -s $(ROUTE_DIR)/route.spef $(HANDOFF_DIR)/$(DESIGN).spef \
	    || { echo "check-handoff: the package holds another layout's parasitics; run make handoff"; exit 1; }
endef

check-handoff:
	$(handoff_inputs)
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call handoff_lint,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/package)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call handoff_sides,$(mode),$(corner),$(abspath $(HANDOFF_CHECK_DIR)),$(abspath $(HANDOFF_DIR)))))
	python3 scripts/compare_liberty.py --limit $(HANDOFF_LIMIT) --sides flow package --title HANDOFF \
	    $(addprefix --mode ,$(VIEW_MODES)) $(HANDOFF_CHECK_DIR) $(VIEW_CORNERS)

# ----------------------------------------------------------------------------
# Negative cases
# ----------------------------------------------------------------------------
# A copy of the package whose functional constraints at SS still source the
# flow's helper must fail the reading test, and one whose port clock counts
# from the clock pin (no arrival) must fail the comparison there alone.
HANDOFF_NEGATIVE_DIR := $(BUILD)/handoff_negative

check-handoff-negative:
	$(handoff_inputs)
	@rm -rf $(HANDOFF_NEGATIVE_DIR) && mkdir -p $(HANDOFF_NEGATIVE_DIR)/sourced $(HANDOFF_NEGATIVE_DIR)/pin
	@cp $(HANDOFF_DIR)/$(DESIGN)_*.sdc $(HANDOFF_NEGATIVE_DIR)/sourced/
	@sed -i '1i source $(SIGNOFF_SDC)/sdc.tcl' $(HANDOFF_NEGATIVE_DIR)/sourced/$(DESIGN)_func_ss.sdc
	@if ( $(call handoff_lint,$(HANDOFF_NEGATIVE_DIR)/sourced,$(HANDOFF_NEGATIVE_DIR)/sourced/package) ) \
	    > $(HANDOFF_NEGATIVE_DIR)/sourced.log 2>&1; then \
	    cat $(HANDOFF_NEGATIVE_DIR)/sourced.log; \
	    echo "check-handoff-negative: constraints that source a flow file were not refused"; exit 1; \
	fi; cat $(HANDOFF_NEGATIVE_DIR)/sourced.log; \
	echo "check-handoff-negative: constraints that source a flow file are refused, as they must be"
	@ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN).v $(abspath $(HANDOFF_DIR))/$(DESIGN).spef $(HANDOFF_NEGATIVE_DIR)/pin/
	@sed -E 's/^(set_clock_latency -m(in|ax)) [0-9.]+ (\[get_clocks clk_io\])/\1 0 \3/' \
	    $(HANDOFF_DIR)/$(DESIGN)_func_ss.sdc > $(HANDOFF_NEGATIVE_DIR)/pin/$(DESIGN)_func_ss.sdc
	@if cmp -s $(HANDOFF_DIR)/$(DESIGN)_func_ss.sdc $(HANDOFF_NEGATIVE_DIR)/pin/$(DESIGN)_func_ss.sdc; then \
	    echo "check-handoff-negative: the copy of the functional constraints did not change"; exit 1; \
	fi
	@$(call handoff_sides,func,ss,$(abspath $(HANDOFF_NEGATIVE_DIR)/pin),$(abspath $(HANDOFF_NEGATIVE_DIR)/pin))
	@log=$(HANDOFF_NEGATIVE_DIR)/pin/compare.log; \
	python3 scripts/compare_liberty.py --limit $(HANDOFF_LIMIT) --sides flow package --title HANDOFF \
	    --mode func $(HANDOFF_NEGATIVE_DIR)/pin ss > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^HANDOFF FAIL at func ss ' $$log \
	    || ! grep -q '^MISS tgt_in_valid  *clk  *setup ' $(HANDOFF_NEGATIVE_DIR)/pin/compare_func_ss.txt; then \
	    echo "check-handoff-negative: budgets counted from the clock pin did not fail"; exit 1; \
	fi; \
	echo "check-handoff-negative: budgets counted from the clock pin fail the comparison, as they must"

# ----------------------------------------------------------------------------
# Reset paths
# ----------------------------------------------------------------------------
# The engine's part of each reset path at SS, which the integration notes give
.PHONY: reset-paths

reset-paths: $(FILL_DIR)/fill.odb
	SDC_FUNC=constraints/$(DESIGN)_func.sdc RESET_DB=$(FILL_DIR)/fill.odb RESET_SPEF=$(ROUTE_DIR)/route.spef \
	    $(PNR) -log $(BUILD)/reset_paths.log scripts/reset_paths.tcl > /dev/null 2>&1 \
	    || { echo "reset-paths: the session stopped"; tail -5 $(BUILD)/reset_paths.log; exit 1; }
	@sed -n '/^pin /,$$p' $(BUILD)/reset_paths.log
