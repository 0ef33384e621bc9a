# BENCH RERUN
# Every level's sign-off list (the first twelve runs of its design.json, with
# its defines and its first clock's period) in both simulators, on the RTL and
# on the routed netlist. The rules come from tools/bench_rerun.mk. The levels'
# design.json files, trees and netlists are read as they are and never
# rebuilt here, so a missing one fails its level (make bench-rerun-inputs
# builds them on a clean checkout).
# The guard lets a sub-make name this file again where the Makefile already
# includes it.
ifndef BENCH_RERUN_SELF
BENCH_RERUN_SELF := $(lastword $(MAKEFILE_LIST))
BENCH_RERUN_MAKE = $(MAKE) --no-print-directory -f Makefile -f $(BENCH_RERUN_SELF)
BENCH_RERUN_DIR ?= build/bench_rerun
BENCH_RERUN_CPUS ?= 8-10
BENCH_RERUN_JOBS ?= 3
BENCH_RERUN_BUILD_THREADS ?= 3
BENCH_RERUN_PIN = taskset -c $(BENCH_RERUN_CPUS)
BENCH_RERUN_LEVELS = dpd dpd_b dpd_c dpd_135 dpd5 dpd_d dpd_e dpd_d1

.PHONY: bench-rerun bench-rerun-rtl bench-rerun-netlist bench-rerun-summary bench-rerun-inputs bench-rerun-clean

# LEVELS
bench_rerun_design_dpd = design.json
bench_rerun_design_dpd_b = $(ECO_B_DIR)/design.json
bench_rerun_design_dpd_c = $(ECO_C_DIR)/design.json
bench_rerun_design_dpd_135 = $(G135_DIR)/design.json
bench_rerun_design_dpd5 = $(DPD5_DIR)/design.json
bench_rerun_design_dpd_d = $(DPD_D_DIR)/design.json
bench_rerun_design_dpd_e = $(DPD_E_DIR)/design.json
bench_rerun_design_dpd_d1 = $(DPD_D1_DIR)/design.json

bench_rerun_netlist_dpd = $(ECO_B_BASE)/final.v
bench_rerun_netlist_dpd_b = $(ECO_B_DIR)/final.v
bench_rerun_netlist_dpd_c = $(ECO_C_DIR)/final.v
bench_rerun_netlist_dpd_135 = $(G135_PNR)/final.v
bench_rerun_netlist_dpd5 = $(DPD5_PNR)/final.v
bench_rerun_netlist_dpd_d = $(DPD_D_PNR)/final.v
bench_rerun_netlist_dpd_e = $(DPD_E_PNR)/final.v
bench_rerun_netlist_dpd_d1 = $(DPD_D1_DIR)/final.v

# dpd_e holds each capture buffer in one 1024x64 SRAM.
bench_rerun_kit_dpd_e = $(DPD_E_SIM_KIT)
bench_rerun_kit = $(or $(bench_rerun_kit_$(1)),$(SIM_KIT))

bench-rerun-inputs:
	$(MAKE) --no-print-directory $(ECO_B_BASE)/final.v eco-b-rtl eco-b eco-c-rtl eco-c g135-rtl g135-gds \
	    $(DPD5_DIR)/design.json dpd5-gds dpd-d-rtl dpd-d-gds dpd-e-rtl dpd-e-gds dpd-d1-rtl dpd-d1

# PLAN OF EACH LEVEL
# runs.txt, defines.f, period, top, rtl.f and inputs.sha256, from the level's
# design.json and netlist.
define bench_rerun_level
$(BENCH_RERUN_DIR)/$(1)/plan/runs.txt: FORCE
	@test -f $(bench_rerun_design_$(1)) || { echo "$(bench_rerun_design_$(1)) is missing"; exit 1; }
	@test -f $(bench_rerun_netlist_$(1)) || { echo "$(bench_rerun_netlist_$(1)) is missing"; exit 1; }
	python3 scripts/bench_rerun.py plan --design $(bench_rerun_design_$(1)) --netlist $(bench_rerun_netlist_$(1)) \
	    --limit $(SIGNOFF_RUN_LIMIT) --out $$(@D).new
	if [ -d $$(@D) ] && diff -r -q $$(@D).new $$(@D) > /dev/null; then rm -r $$(@D).new; \
	else rm -rf $$(@D); mv $$(@D).new $$(@D); fi
endef

BENCH_RERUN_CELLS = $(BENCH_RERUN_DIR)/cells/sg13g2_liberty.v
$(eval $(call bench_rerun_cell_models,$(wildcard $(foreach level,$(BENCH_RERUN_LEVELS),$(bench_rerun_netlist_$(level))))))
$(foreach level,$(BENCH_RERUN_LEVELS),$(eval $(call bench_rerun_level,$(level))))
$(foreach level,$(BENCH_RERUN_LEVELS),$(foreach view,rtl netlist,\
	$(eval $(call bench_rerun_verilator,$(level),$(view)))$(eval $(call bench_rerun_four_state,$(level),$(view)))))

# ORDER
# The RTL runs come before the netlist runs, and Verilator before the
# four-state simulator within each view. A failed folder does not stop the
# others, and the summary judges them all.
bench_rerun_results = $(foreach level,$(BENCH_RERUN_LEVELS),$(BENCH_RERUN_DIR)/$(level)/$(1)/$(2)/results.txt)

bench-rerun-rtl bench-rerun-netlist: bench-rerun-%:
	+-$(BENCH_RERUN_MAKE) -k -j$(BENCH_RERUN_JOBS) $(call bench_rerun_results,$*,verilator)
	+-$(BENCH_RERUN_MAKE) -k -j$(BENCH_RERUN_JOBS) $(call bench_rerun_results,$*,four-state)

bench-rerun-summary:
	python3 scripts/bench_rerun.py summary --dir $(BENCH_RERUN_DIR) --levels "$(BENCH_RERUN_LEVELS)" | tee $(BENCH_RERUN_DIR)/summary.txt

bench-rerun:
	+$(BENCH_RERUN_MAKE) bench-rerun-rtl
	+$(BENCH_RERUN_MAKE) bench-rerun-netlist
	+$(BENCH_RERUN_MAKE) bench-rerun-summary

bench-rerun-clean:
	rm -rf $(BENCH_RERUN_DIR)
endif
