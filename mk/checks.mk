# ----------------------------------------------------------------------------
# checks.mk : model self-test, generated cases and unit benches
# ----------------------------------------------------------------------------
CASES_CHECK_DIR := build/cases_check

.PHONY: cases check-cases check-model check-units

check-cases check-model check-units: SHELL := /bin/bash

# Expected holograms come from the model
cases:
	python3 model/gen_cases.py -j 4

# The committed holograms must equal a fresh run of the model
check-cases:
	rm -rf $(CASES_CHECK_DIR) && mkdir -p $(CASES_CHECK_DIR)
	cp tests/cases/*.json $(CASES_CHECK_DIR)/
	python3 model/gen_cases.py -j 4 $(CASES_CHECK_DIR)/*.json
	@for hex in $(CASES_CHECK_DIR)/*.hex; do \
	    cmp -s $$hex tests/cases/$$(basename $$hex) || { echo "check-cases: tests/cases/$$(basename $$hex) is stale"; exit 1; }; \
	done; \
	count=$$(ls tests/cases/*.hex | wc -l); fresh=$$(ls $(CASES_CHECK_DIR)/*.hex | wc -l); \
	[ $$count -eq $$fresh ] || { echo "check-cases: $$count committed, $$fresh generated"; exit 1; }; \
	echo "check-cases: $$count files equal the model's"

check-model:
	python3 tests/model/test_model.py

check-units:
	bash tests/unit/fft/run.sh
	bash tests/unit/delay/run.sh
	bash tests/unit/gate/run.sh
	bash tests/unit/front/run.sh
	$(MAKE) --no-print-directory -C tests/unit/corner_turn all
