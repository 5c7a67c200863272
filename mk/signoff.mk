# ----------------------------------------------------------------------------
# signoff.mk : both levels from the RTL to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
SIGNOFF_CORES  ?= 10
SIGNOFF_LEVELS := cgh cgh_pair
SIGNOFF_DIR    := build/signoff
SIGNOFF_CHECKS := check-xprop check-scan check-clock check-pins check-vt check-liberty check-handoff \
                  equiv pair-equiv check-flat

.PHONY: signoff signoff-layouts

signoff signoff-layouts: SHELL := /bin/bash

# Every level is built again from nothing, so that the run judges what the
# committed files make
signoff-layouts:
	rm -rf $(BUILD) $(PAIR_BUILD)
	$(MAKE) --no-print-directory gds views handoff
	$(MAKE) --no-print-directory pair-gds

# The engine runs whole before the pair, whose levels check reads its
# verdict. Every step runs, and the target fails if any of them did not pass.
signoff: signoff-layouts
	@mkdir -p $(SIGNOFF_DIR); failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_DIR)/$$level \
	        > $(SIGNOFF_DIR)/$$level.log 2>&1; \
	    tail -n 1 $(SIGNOFF_DIR)/$$level.log; \
	    grep -q '^SIGNOFF PASS ' $(SIGNOFF_DIR)/$$level.log || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $$check-negative > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	        echo "$$check passed"; \
	    else \
	        echo "$$check FAILED (see $(SIGNOFF_DIR)/$$check.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "signoff: $$failed steps did not pass"; [ $$failed -eq 0 ]
