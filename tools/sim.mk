SIM_BUILD ?= build/sim
SIM_PERIOD_NS ?= 8.695
SIM_CPUS ?= $(call cpu_range,0,4)
SIM_THREADS ?= 4
SIM_RANDOM_SEEDS ?= 1 2 3
PDK_ROOT ?= /opt/pdk

# KIT MODELS
CAPTURE_MASTER ?= RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_KIT := \
	$(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM)/$(CAPTURE_MASTER).v \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(KIT_CELLS)/sg13g2_stdcell.v \
	-v $(KIT_CELLS)/sg13g2_udp.v

# SOURCES
SIM_MODEL := model/dpd_model_pkg.sv
SIM_RTL := $(shell cat rtl/dpd.f)
SIM_TB := tb/dpd_tb.sv
SIM_SOURCES := $(SIM_MODEL) $(SIM_RTL) $(SIM_KIT) $(SIM_TB)
SIM_RUNS_FILE := $(SIM_BUILD)/runs.txt
PIN := taskset -c $(SIM_CPUS)

# One plusargs entry of design.json a line, with the clock period last.
$(SIM_RUNS_FILE): design.json
	@mkdir -p $(SIM_BUILD)
	python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' > $@

# VERILATOR
$(SIM_BUILD)/verilator/Vdpd_tb: $(SIM_MODEL) $(SIM_RTL) $(SIM_TB) rtl/dpd.f
	@mkdir -p $(SIM_BUILD)/verilator
	$(PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL -DBENCH_INTERNAL_CHECKS \
		--top-module dpd_tb -Mdir $(SIM_BUILD)/verilator -j $(SIM_THREADS) \
		$(SIM_SOURCES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| (tail -20 $(SIM_BUILD)/verilator/build.log; exit 1)

# Each recipe below appends one line a run to $(SIM_BUILD)/results.txt.
define run_and_record
	name=$$(echo "$(2)" | tr -d '+' | tr ' =' ',='); \
	log=$(SIM_BUILD)/logs/$(1)-$$name.log; \
	mkdir -p $(SIM_BUILD)/logs; \
	$(3) > $$log 2>&1; \
	last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$' $$log; then \
		echo "PASS $(1) $$name" | tee -a $(SIM_BUILD)/results.txt; \
	else \
		echo "FAIL $(1) $$name ($$log)" | tee -a $(SIM_BUILD)/results.txt; \
	fi
endef

.PHONY: sim sim-verilator sim-four-state sim-random sim-random-init sim-unknown sim-clean

sim-verilator: $(SIM_BUILD)/verilator/Vdpd_tb $(SIM_RUNS_FILE)
	@while read -r args; do \
		$(call run_and_record,verilator,$$args,$(PIN) $(SIM_BUILD)/verilator/Vdpd_tb +verilator+quiet $$args +period_ns=$(SIM_PERIOD_NS)); \
	done < $(SIM_RUNS_FILE)

POPPY := $(PIN) poppy sim -DFUNCTIONAL -DBENCH_INTERNAL_CHECKS --threads 1 --top dpd_tb $(SIM_SOURCES)

sim-four-state: $(SIM_RUNS_FILE)
	@while read -r args; do \
		$(call run_and_record,four-state,$$args,$(POPPY) $$args +period_ns=$(SIM_PERIOD_NS)); \
	done < $(SIM_RUNS_FILE)

sim-random:
	@for seed in $(SIM_RANDOM_SEEDS); do \
		$(call run_and_record,random-start-$$seed,+test=reset_start +seed=$$seed,$(POPPY) --two-state=random:$$seed --two-state-module dpd +test=reset_start +seed=$$seed +period_ns=$(SIM_PERIOD_NS)); \
	done

# Every run again with the flops of the whole bench at random initial values.
sim-random-init: $(SIM_BUILD)/verilator/Vdpd_tb $(SIM_RUNS_FILE)
	@for seed in $(SIM_RANDOM_SEEDS); do \
		while read -r args; do \
			$(call run_and_record,verilator-random-$$seed,$$args,$(PIN) $(SIM_BUILD)/verilator/Vdpd_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed $$args +period_ns=$(SIM_PERIOD_NS)); \
		done < $(SIM_RUNS_FILE); \
	done

# The flops start unknown and the resets are high for the first cycles, so
# the bench's check on tx_out_valid, cfg_ready and rsp_valid shows whether
# reset makes them known.
sim-unknown:
	@$(call run_and_record,unknown-after-reset,+test=reset_start +seed=11,$(POPPY) +test=reset_start +seed=11 +period_ns=$(SIM_PERIOD_NS))

sim:
	@mkdir -p $(SIM_BUILD)
	@rm -f $(SIM_BUILD)/results.txt
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_CPUS=$(SIM_CPUS) sim-verilator sim-four-state sim-random sim-random-init sim-unknown || true
	@touch $(SIM_BUILD)/results.txt
	@passed=$$(grep -c '^PASS' $(SIM_BUILD)/results.txt || true); failed=$$(grep -c '^FAIL' $(SIM_BUILD)/results.txt || true); \
	[ -f $(SIM_BUILD)/verilator/Vdpd_tb ] || failed=$$((failed + 1)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-clean:
	rm -rf $(SIM_BUILD)
