# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the routed netlist
# ----------------------------------------------------------------------------
# Specify blocks are left out, because every path and limit in the kit's
# models is zero and cannot change a zero-delay shift
SCAN_SIM_TIMEOUT := 300
SCAN_SIM = timeout $(SCAN_SIM_TIMEOUT) $(SIM) sim --top cgh_scan_tb --threads 4 --seed 1 -nospecify -f

.PHONY: check-scan check-scan-negative

check-scan check-scan-negative: SHELL := /bin/bash

# Poppy exits 1 on $error, and a time-out gives 124
check-scan: scan-inputs
	$(SCAN_SIM) $(SCAN_DIR)/files.f > $(SCAN_DIR)/scan.log 2>&1; \
	status=$$?; grep -E 'SCAN|ERROR|error:' $(SCAN_DIR)/scan.log | head -40; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log \
	    && [ $$(grep -cE '^SCAN +[0-9]+ .* PASS$$' $(SCAN_DIR)/scan.log) -eq $(SCAN_CHAINS) ]

# Each broken case must fail its own chain and no other
check-scan-negative: scan-negative-inputs
	@for case in swapped:$(SCAN_SWAP_CHAIN) longer:$(SCAN_LONGER_CHAIN); do \
	    name=$${case%%:*}; chain=$${case##*:}; log=$(SCAN_DIR)/$$name/scan.log; \
	    $(SCAN_SIM) $(SCAN_DIR)/$$name/files.f > $$log 2>&1; \
	    status=$$?; grep -E 'SCAN .*FAIL|error:' $$log | head -5; \
	    failed=$$(grep -E '^SCAN +[0-9]+ .* FAIL$$' $$log | awk '{print $$2}' | xargs); \
	    passed=$$(grep -cE '^SCAN +[0-9]+ .* PASS$$' $$log); \
	    if [ $$status -ne 1 ] || ! grep -q 'SCAN FAIL' $$log || [ "$$failed" != "$$chain" ] \
	        || [ $$passed -ne $$(($(SCAN_CHAINS) - 1)) ]; then \
	        echo "check-scan-negative: the $$name case did not fail chain $$chain alone"; exit 1; \
	    fi; \
	    echo "check-scan-negative: the $$name case fails chain $$chain, as it must"; \
	done
