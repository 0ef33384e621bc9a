# TIMED GATE-LEVEL RUNS
# Poppy runs each level's routed netlist with the delays of a corner inside
# the project's shell. Every timing check only reports (no notifier X), and
# the judge decides which violations the crossing list and the reset rules
# excuse.
TIMED_DIR ?= build/timed
TIMED_SIM_LEVELS = dpd dpd_b dpd_c dpd_135 dpd5 dpd_d dpd_e
TIMED_SIM_CPUS ?= $(call cpu_range,0,6)
TIMED_SIM_JOBS ?= 6
TIMED_RESET_TO_OUTPUT_NS ?= 8.5
TIMED_SIM_CORNERS = slow_1p08V_125C fast_1p32V_m40C
TIMED_SIM_TESTS = workload resets reset_sweep fb_loss handshake

# The slow corner takes the maximum input budgets and the SDF's maximum
# delays, the fast one the minimum of both.
timed_budget = $(if $(filter slow%,$(1)),max,min)

timed_design_dpd = design.json
timed_design_dpd_b = $(ECO_B_DIR)/design.json
timed_design_dpd_c = $(ECO_C_DIR)/design.json
timed_design_dpd_135 = $(G135_DIR)/design.json
timed_design_dpd5 = $(DPD5_DIR)/design.json
timed_design_dpd_d = $(DPD_D_DIR)/design.json
timed_design_dpd_e = $(DPD_E_DIR)/design.json

# SHELL AND EXEMPTIONS
# $(1) level
define timed_shell_rules
.PHONY: timed-shell-$(1)
timed-shell-$(1):
	$(foreach corner,$(TIMED_SIM_CORNERS),python3 scripts/timed_shell.py --netlist $$(timed_signoff_$(1))/layout/final.v \
	    --top $$(call timed_top,$(1)) --constraints $$(call timed_constraints,$(1))/dpd_func.sdc \
	    --arrivals $$(TIMED_DIR)/$(1)/sdf/arrivals_func_$(corner).txt --budget $(call timed_budget,$(corner)) \
	    --sdf $$(TIMED_DIR)/$(1)/sdf/$(corner).sdf --sdf-mtm $(call timed_budget,$(corner)) --corner $(corner) \
	    --define "$$(timed_define_$(1))" --capture-master $$(call timed_capture_master,$(1)) --kit $$(PDK_ROOT) \
	    --out $$(TIMED_DIR)/$(1)/shell
	)python3 scripts/timed_exemptions.py --crossings $$(timed_signoff_$(1))/crossings/crossings.tsv --record signoff/$(1).toml \
	    --netlist $$(TIMED_DIR)/$(1)/shell/net.v --out $$(TIMED_DIR)/$(1)/exemptions.tsv
endef
$(foreach level,$(TIMED_SIM_LEVELS),$(eval $(call timed_shell_rules,$(level))))

# ONE RUN
# $(1) level, $(2) corner, $(3) test. The run's line goes to its own folder
# and is gathered into results.txt once every run has ended.
define timed_run_rules
.PHONY: timed-run-$(1)-$(2)-$(3)
timed-run-$(1)-$(2)-$(3): timed-shell-$(1)
	@run=$$(TIMED_DIR)/$(1)/runs/$(2)-$(3)$$(TIMED_RUN_TAG); rm -rf $$$$run; mkdir -p $$$$run; \
	plusargs=$$$$(python3 -c 'import json, sys; runs = [r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if r.split()[0] == "+test=$(3)"]; print(runs[0] if len(runs) == 1 else "")' $$(timed_design_$(1))); \
	[ -n "$$$$plusargs" ] || { echo "FAIL $(2) $(3) no single +test=$(3) in $$(timed_design_$(1))" > $$$$run/result.txt; exit 0; }; \
	start=$$$$(date +%s); status=0; \
	taskset -c $$(TIMED_SIM_CPUS) poppy sim --threads 1 --top dpd_tb -f $$(TIMED_DIR)/$(1)/shell/files_$(2).f \
	    -sdf $$(call timed_budget,$(2)):dpd_tb.dut.u_net=$$(TIMED_DIR)/$(1)/sdf/$(2).sdf +neg_tchk -tchk_report $$$$run/tchk.tsv \
	    $$$$plusargs +period_ns=$$(call timed_period,$(1)) +reset_to_output_ns=$$(TIMED_RESET_TO_OUTPUT_NS) \
	    +timed_trace=$$$$run/trace.txt > $$$$run/sim.log 2>&1 || status=$$$$?; \
	wall=$$$$(( $$$$(date +%s) - start )); judged=0; \
	python3 scripts/timed_judge.py --tchk $$$$run/tchk.tsv --exemptions $$(TIMED_DIR)/$(1)/exemptions.tsv \
	    --registers $$(TIMED_DIR)/$(1)/shell/registers_$(2).tsv --trace $$$$run/trace.txt \
	    --sdf $$(TIMED_DIR)/$(1)/sdf/$(2).sdf --out $$$$run/judge.txt > /dev/null || judged=$$$$?; \
	faults=; \
	[ $$$$status -eq 0 ] || faults="$$$$faults exit-$$$$status"; \
	[ "$$$$(grep -E '^BENCH (PASS|FAIL)$$$$' $$$$run/sim.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$$$' $$$$run/sim.log || faults="$$$$faults bench"; \
	grep -q '^SHELL CHECKS 0 failure' $$$$run/sim.log && ! grep -q 'SHELL FAIL' $$$$run/sim.log || faults="$$$$faults shell"; \
	[ $$$$judged -eq 0 ] || faults="$$$$faults judge"; \
	counts=$$$$(sed -n '1s/.*excused \(a=[0-9]* b=[0-9]* c=[0-9]* d=[0-9]*\).*/\1/p' $$$$run/judge.txt); \
	echo "$$$$([ -z "$$$$faults" ] && echo PASS || echo FAIL) $(2) $(3) $$$${counts:-a=? b=? c=? d=?} wall=$$$${wall}s$$$${faults:+ (}$$$${faults# }$$$${faults:+)}" \
	    | tee $$$$run/result.txt
endef
$(foreach level,$(TIMED_SIM_LEVELS),$(foreach corner,$(TIMED_SIM_CORNERS),$(foreach test,$(TIMED_SIM_TESTS),\
	$(eval $(call timed_run_rules,$(level),$(corner),$(test))))))

# LEVELS
timed_runs = $(foreach corner,$(TIMED_SIM_CORNERS),$(foreach test,$(TIMED_SIM_TESTS),timed-run-$(1)-$(corner)-$(test)))

# $(1) level: gathers the lines of its runs and fails on any FAIL or missing line
define timed_gather
	@out=$(TIMED_DIR)/$(1)/runs/results.txt; : > $$out; \
	for corner in $(TIMED_SIM_CORNERS); do for test in $(TIMED_SIM_TESTS); do \
	    line=$$(cat $(TIMED_DIR)/$(1)/runs/$$corner-$$test/result.txt 2>/dev/null) || line="FAIL $$corner $$test no result"; \
	    echo "$$line" >> $$out; \
	done; done; \
	echo "$(1): $$(grep -c '^PASS' $$out) of $$(wc -l < $$out) runs passed"; \
	! grep -qv '^PASS' $$out
endef

define timed_level_rules
.PHONY: timed-sim-$(1) timed-runs-$(1) timed-gather-$(1)
timed-runs-$(1): $(call timed_runs,$(1))
timed-sim-$(1):
	@$$(MAKE) --no-print-directory -j$$(TIMED_SIM_JOBS) timed-runs-$(1) || true
	@$$(MAKE) --no-print-directory timed-gather-$(1)
timed-gather-$(1):
	$$(call timed_gather,$(1))
endef
$(foreach level,$(TIMED_SIM_LEVELS),$(eval $(call timed_level_rules,$(level))))

.PHONY: timed-sim timed-runs
timed-runs: $(foreach level,$(TIMED_SIM_LEVELS),timed-runs-$(level))
timed-sim:
	@$(MAKE) --no-print-directory -j$(TIMED_SIM_JOBS) timed-runs || true
	@failed=0; $(foreach level,$(TIMED_SIM_LEVELS),$(MAKE) --no-print-directory timed-gather-$(level) || failed=1;) [ $$failed -eq 0 ]

# RESET-TO-OUTPUT CHECK, SEEN TO FAIL
# D's resets run at the slow corner with a reset-to-output time of 1.0 ns,
# which no netlist meets: the target passes only if the shell's assertion
# fails the run.
.PHONY: timed-shell-bad
timed-shell-bad:
	@$(MAKE) --no-print-directory timed-run-dpd_d-slow_1p08V_125C-resets TIMED_RESET_TO_OUTPUT_NS=1.0 \
	    TIMED_RUN_TAG=-bad > /dev/null || true
	@run=$(TIMED_DIR)/dpd_d/runs/slow_1p08V_125C-resets-bad; \
	grep -m 3 'SHELL FAIL.*reset to output' $$run/sim.log && grep -q '^FAIL .*shell' $$run/result.txt \
	    && echo "timed-shell-bad: the reset-to-output assertion failed the run, as it must" \
	    || { echo "timed-shell-bad: the assertion did not fail the run"; exit 1; }
