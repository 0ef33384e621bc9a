# SCAN SHIFT
# The routed netlist holds the spare flops that global routing adds to the
# chains, so it goes with the chain list of that stage. The placed netlist
# goes with the list that placement wrote.
PNR_DIR ?= build/pnr
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAINS ?= $(PNR_DIR)/spare_chains.txt
SCAN_SUMMARY = ^(shifting|chain|SCAN) | (pass|FAIL)$$|first mismatch|^FATAL

.PHONY: scan-sim scan-sim-placed scan-sim-bad

# $(1) netlist, $(2) chain list, $(3) run name
define shift_and_check
@mkdir -p $(SCAN_DIR)
python3 scripts/scan_shift.py check $(1) $(2)
$(call simulate_scan,$(1),$(2),$(SCAN_DIR)/$(3).log) && status=0 || status=$$?; \
grep -E '$(SCAN_SUMMARY)' $(SCAN_DIR)/$(3).log || tail -20 $(SCAN_DIR)/$(3).log; \
test $$status -eq 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/$(3).log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/$(3).log
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call shift_and_check,$(SCAN_NETLIST),$(SCAN_CHAINS),final)

scan-sim-placed: $(PNR_DIR)/place.v $(PNR_DIR)/scan_chains.txt
	$(call shift_and_check,$(PNR_DIR)/place.v,$(PNR_DIR)/scan_chains.txt,placed)

# BAD INPUTS
# The check must fail, naming only the broken chain, on a netlist with one
# chain a flop short, on one with a flop of the feedback chain on the core
# clock, and on a list that gives one chain a flop too many. The target passes
# when all three runs fail so.
# $(1) netlist, $(2) chain list, $(3) run name, $(4) broken chain
define expect_failure
$(call simulate_scan,$(1),$(2),$(SCAN_DIR)/$(3).log) && status=0 || status=$$?; \
grep -E '$(SCAN_SUMMARY)' $(SCAN_DIR)/$(3).log || tail -20 $(SCAN_DIR)/$(3).log; \
failed=$$(grep -E '^ *[0-9]+ .* FAIL$$' $(SCAN_DIR)/$(3).log | awk '{ print $$1 }' | tr '\n' ' '); \
test $$status -ne 0 && grep -qx 'SCAN FAIL' $(SCAN_DIR)/$(3).log && test "$$failed" = "$(4) " \
	|| { echo "the $(3) run did not fail on chain $(4) alone"; exit 1; }
endef

scan-sim-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py break-netlist $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/broken.v --chain 4
	$(call expect_failure,$(SCAN_DIR)/broken.v,$(SCAN_CHAINS),broken,4)
	python3 scripts/scan_shift.py break-netlist $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/wrong_clock.v --chain 8 --clock
	$(call expect_failure,$(SCAN_DIR)/wrong_clock.v,$(SCAN_CHAINS),wrong_clock,8)
	python3 scripts/scan_shift.py break-list $(SCAN_CHAINS) $(SCAN_DIR)/wrong_length.txt --chain 8
	! python3 scripts/scan_shift.py check $(SCAN_NETLIST) $(SCAN_DIR)/wrong_length.txt
	$(call expect_failure,$(SCAN_NETLIST),$(SCAN_DIR)/wrong_length.txt,wrong_length,8)
