# TIMED GATE-LEVEL RUNS
# Poppy runs each level's routed netlist with the delays of a corner inside
# the project's shell. Every timing check only reports (no notifier X), and
# the judge decides which violations the crossing list and the reset rules
# excuse.
TIMED_DIR ?= build/timed
TIMED_SIM_LEVELS = dpd dpd_b dpd_c dpd_135 dpd5 dpd_d dpd_e dpd_d1 dpd5_1 dpd_e1 dpd_135_1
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
# The tree's list holds every run, and sign-off's first twelve leave out reset_sweep.
timed_design_dpd_d1 = $(DPD_D1_TREE)/design.json
timed_design_dpd5_1 = $(dpd5_1_TREE)/design.json
timed_design_dpd_e1 = $(dpd_e1_TREE)/design.json
timed_design_dpd_135_1 = $(dpd_135_1_TREE)/design.json

# D1 and the steppings that make its change keep their FIFO words through the
# feedback reset, so no read of them is excused and rule e is off.
timed_rules_dpd_d1 = abcdf
timed_rules_dpd5_1 = $(timed_rules_dpd_d1)
timed_rules_dpd_e1 = $(timed_rules_dpd_d1)
timed_rules_dpd_135_1 = $(timed_rules_dpd_d1)
timed_rules = $(or $(timed_rules_$(1)),abcdef)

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

# VERDICT OF ONE RUN
# $(1) level, $(2) corner, $(3) test, in a recipe that has set run, status and
# wall. The judge's counts and the run's faults go to the run's result line.
define timed_verdict
judged=0; \
python3 scripts/timed_judge.py --tchk $$run/tchk.tsv --exemptions $(TIMED_DIR)/$(1)/exemptions.tsv \
    --registers $(TIMED_DIR)/$(1)/shell/registers_$(2).tsv --trace $$run/trace.txt \
    --sdf $(TIMED_DIR)/$(1)/sdf/$(2).sdf --period-ns $(call timed_period,$(1)) \
    --windows $$run/windows.tsv --rules $(call timed_rules,$(1)) --out $$run/judge.txt > /dev/null || judged=$$?; \
faults=; \
[ $$status -eq 0 ] || faults="$$faults exit-$$status"; \
[ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$run/sim.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$' $$run/sim.log || faults="$$faults bench"; \
grep -q '^SHELL CHECKS 0 failure' $$run/sim.log && ! grep -q 'SHELL FAIL' $$run/sim.log || faults="$$faults shell"; \
[ $$judged -eq 0 ] || faults="$$faults judge"; \
counts=$$(sed -n '1s/.*excused \(a=[0-9]* b=[0-9]* c=[0-9]*+[0-9]* d=[0-9]* e=[0-9]* f=[0-9]*\).*/\1/p' $$run/judge.txt); \
echo "$$([ -z "$$faults" ] && echo PASS || echo FAIL) $(2) $(3) $${counts:-a=? b=? c=? d=? e=? f=?} wall=$${wall}s$${faults:+ (}$${faults# }$${faults:+)}" \
    | tee $$run/result.txt
endef

# ONE RUN
# $(1) level, $(2) corner, $(3) test. The run's line goes to its own folder
# and is gathered into results.txt once every run has ended.
# timed-judge-* judges a finished run again, with the exit status and wall
# time of its result line.
define timed_run_rules
.PHONY: timed-run-$(1)-$(2)-$(3) timed-judge-$(1)-$(2)-$(3)
timed-run-$(1)-$(2)-$(3): timed-shell-$(1)
	@run=$$(TIMED_DIR)/$(1)/runs/$(2)-$(3)$$(TIMED_RUN_TAG); rm -rf $$$$run; mkdir -p $$$$run; \
	plusargs=$$$$(python3 -c 'import json, sys; runs = [r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if r.split()[0] == "+test=$(3)"]; print(runs[0] if len(runs) == 1 else "")' $$(timed_design_$(1))); \
	[ -n "$$$$plusargs" ] || { echo "FAIL $(2) $(3) no single +test=$(3) in $$(timed_design_$(1))" > $$$$run/result.txt; exit 0; }; \
	start=$$$$(date +%s); status=0; \
	taskset -c $$(TIMED_SIM_CPUS) poppy sim --threads 1 --top dpd_tb -f $$(TIMED_DIR)/$(1)/shell/files_$(2).f \
	    -sdf $$(call timed_budget,$(2)):dpd_tb.dut.u_net=$$(TIMED_DIR)/$(1)/sdf/$(2).sdf +neg_tchk -tchk_report $$$$run/tchk.tsv \
	    $$$$plusargs +period_ns=$$(call timed_period,$(1)) +reset_to_output_ns=$$(TIMED_RESET_TO_OUTPUT_NS) \
	    +timed_trace=$$$$run/trace.txt > $$$$run/sim.log 2>&1 || status=$$$$?; \
	wall=$$$$(( $$$$(date +%s) - start )); \
	$$(call timed_verdict,$(1),$(2),$(3))
timed-judge-$(1)-$(2)-$(3):
	@run=$$(TIMED_DIR)/$(1)/runs/$(2)-$(3); \
	[ -f $$$$run/sim.log ] && [ -f $$$$run/result.txt ] || { echo "FAIL $(2) $(3) not run"; exit 0; }; \
	wall=$$$$(sed -n 's/.* wall=\([0-9]*\)s.*/\1/p' $$$$run/result.txt); \
	status=$$$$(sed -n 's/.*(.*exit-\([0-9]*\).*/\1/p' $$$$run/result.txt); status=$$$${status:-0}; \
	$$(call timed_verdict,$(1),$(2),$(3))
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
.PHONY: timed-sim-$(1) timed-runs-$(1) timed-gather-$(1) timed-judge-$(1) timed-judges-$(1)
timed-runs-$(1): $(call timed_runs,$(1))
timed-sim-$(1):
	@$$(MAKE) --no-print-directory -j$$(TIMED_SIM_JOBS) timed-runs-$(1) || true
	@$$(MAKE) --no-print-directory timed-gather-$(1)
timed-gather-$(1):
	$$(call timed_gather,$(1))
timed-judges-$(1): $(subst timed-run-,timed-judge-,$(call timed_runs,$(1)))
timed-judge-$(1):
	@taskset -c $$(TIMED_SIM_CPUS) $$(MAKE) --no-print-directory -j$$(TIMED_SIM_JOBS) timed-judges-$(1) > /dev/null
	@$$(MAKE) --no-print-directory timed-gather-$(1)
endef
$(foreach level,$(TIMED_SIM_LEVELS),$(eval $(call timed_level_rules,$(level))))

# timed-judge judges every finished run again and gathers each level's results.
.PHONY: timed-sim timed-runs timed-judge
timed-runs: $(foreach level,$(TIMED_SIM_LEVELS),timed-runs-$(level))
timed-sim:
	@$(MAKE) --no-print-directory -j$(TIMED_SIM_JOBS) timed-runs || true
	@failed=0; $(foreach level,$(TIMED_SIM_LEVELS),$(MAKE) --no-print-directory timed-gather-$(level) || failed=1;) [ $$failed -eq 0 ]
timed-judge:
	@failed=0; $(foreach level,$(TIMED_SIM_LEVELS),$(MAKE) --no-print-directory timed-judge-$(level) || failed=1;) [ $$failed -eq 0 ]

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

# WIDENED AND NEW RULES, SEEN TO FAIL
# A row that the judge excused under c (widened), e or f is judged alone as it
# is, moved to end 1 ns before its window opens, moved to end 1 ns before the
# run's first reset, and moved to start 1 ns after the window closes. The
# target passes only if the judge excuses the row as it is and fails it at
# every place outside.
# $(1) level, $(2) corner, $(3) test, $(4) rule as the windows file gives it
define timed_bad_case
run=$(TIMED_DIR)/$(1)/runs/$(2)-$(3); bad=$(TIMED_DIR)/$(1)/runs/judge-bad/$(2)-$(3)-$(subst +,w,$(4)); \
rm -rf $$bad; mkdir -p $$bad; \
for place in inside before first after; do \
    awk -F'\t' -v OFS='\t' -v rule='$(4)' -v place=$$place ' \
        FNR == NR { if (first == "" && ($$2 == "rst_n" || $$2 == "fb_rst_n") && $$3 == "0") first = $$1; next } \
        FNR == 1 { print "t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"; next } \
        $$1 != rule { next } \
        { low = $$8 < $$9 ? $$8 : $$9; high = $$8 < $$9 ? $$9 : $$8; shift = 0 } \
        place == "before" { shift = $$2 - 1000 - high } \
        place == "first" { shift = first - 1000 - high } \
        place == "after" && $$3 == "inf" { exit } \
        place == "after" { shift = $$3 + 1000 - low } \
        { print $$4 + shift, $$5, $$6, $$7, $$8 + shift, $$9 + shift, $$10, $$11; exit }' \
        FS=" " $$run/trace.txt FS="\t" $$run/windows.tsv > $$bad/$$place.tsv; \
    [ $$(wc -l < $$bad/$$place.tsv) -eq 2 ] || { [ $$place = after ] && continue; echo "$(1) $(2)-$(3) $(4): no row"; failed=1; continue; }; \
    python3 scripts/timed_judge.py --tchk $$bad/$$place.tsv --exemptions $(TIMED_DIR)/$(1)/exemptions.tsv \
        --registers $(TIMED_DIR)/$(1)/shell/registers_$(2).tsv --trace $$run/trace.txt --period-ns $(call timed_period,$(1)) \
        --out $$bad/$$place.judge.txt > /dev/null || true; \
    verdict=$$(head -n 1 $$bad/$$place.judge.txt); \
    echo "$(1) $(2)-$(3) rule $(4) $$place: $$(cut -f1,2,5,6 $$bad/$$place.tsv | tail -n 1 | tr '\t' ' '): $$verdict"; \
    case $$place:$$verdict in inside:"JUDGE PASS"*) ;; before:"JUDGE FAIL"*unexcused=1|first:"JUDGE FAIL"*unexcused=1|after:"JUDGE FAIL"*unexcused=1) ;; *) failed=1;; esac; \
done;
endef

# D1's rules leave out e: D's run whose FIFO read rows rule e excused is judged
# again without it, and every one of those rows must then fail it.
# $(1) level, $(2) corner, $(3) test
define timed_bad_rule_e
run=$(TIMED_DIR)/$(1)/runs/$(2)-$(3); bad=$(TIMED_DIR)/$(1)/runs/judge-bad; mkdir -p $$bad; \
rows=$$(awk -F'\t' '$$1 == "e"' $$run/windows.tsv | wc -l); \
python3 scripts/timed_judge.py --tchk $$run/tchk.tsv --exemptions $(TIMED_DIR)/$(1)/exemptions.tsv \
    --registers $(TIMED_DIR)/$(1)/shell/registers_$(2).tsv --trace $$run/trace.txt --period-ns $(call timed_period,$(1)) \
    --rules $(timed_rules_dpd_d1) --out $$bad/$(2)-$(3)-rules-$(timed_rules_dpd_d1).judge.txt > /dev/null || true; \
verdict=$$(head -n 1 $$bad/$(2)-$(3)-rules-$(timed_rules_dpd_d1).judge.txt); \
echo "$(1) $(2)-$(3) rules $(timed_rules_dpd_d1): $$rows rows of rule e: $$verdict"; \
case $$verdict in "JUDGE FAIL"*" unexcused=$$rows rule e off") [ $$rows -gt 0 ] || failed=1;; *) failed=1;; esac;
endef

# Since the repaired bench places each fall of fb_rst_n 10 to 250 ps before
# a clk edge, no bench run leaves a feedback-domain clock gate's row for rule
# f, so both cases of rule f take core-domain gates of dpd_e. The committed
# case f_feedback holds one from D's feedback reset sweep.
.PHONY: timed-judge-bad
timed-judge-bad:
	@failed=0; \
	$(call timed_bad_case,dpd_d,fast_1p32V_m40C,resets,c+) \
	$(call timed_bad_case,dpd_d,fast_1p32V_m40C,reset_sweep,e) \
	$(call timed_bad_case,dpd_e,slow_1p08V_125C,workload,f) \
	$(call timed_bad_case,dpd_e,slow_1p08V_125C,reset_sweep,f) \
	$(call timed_bad_rule_e,dpd_d,fast_1p32V_m40C,reset_sweep) \
	[ $$failed -eq 0 ] && echo "timed-judge-bad: each row excused in its window and failed outside it, as it must" \
	    || { echo "timed-judge-bad: a rule excused a row outside its window or not inside it"; exit 1; }

# FEEDBACK RESET SWEEP
# fb_rst_n falls at steps across one fb_clk period near the FIFO write of a
# capture's last sample, with both tags, on the level's routed netlist in the
# timed runs' shell. The bench checks each buffer's state and count against
# the write times and every sample read back against the one sent at the
# pins. The judge takes the level's rules, and a delay file that does not
# annotate every cell fails the run.
TIMED_SWEEP_LEVELS = dpd_d dpd_d1 dpd5_1 dpd_e1 dpd_135_1
TIMED_SWEEP_ARGS ?= +phases=16 +base_first=0.0 +base_count=5 +tail=256
TIMED_SWEEP_TOP = fb_reset_sweep_tb

# $(1) level, $(2) corner, $(3) run folder, $(4) further plusargs
define timed_sweep_run
run=$(3); rm -rf $$run; mkdir -p $$run; \
test -f $(TIMED_DIR)/$(1)/shell/files_$(2).f || { echo "FAIL $(2) sweep no shell" | tee $$run/result.txt; exit 1; }; \
grep -v -e '^model/' -e '^tb/dpd_tb.sv$$' $(TIMED_DIR)/$(1)/shell/files_$(2).f > $$run/files.f; \
start=$$(date +%s); status=0; \
taskset -c $(TIMED_SIM_CPUS) poppy sim --threads 1 --top $(TIMED_SWEEP_TOP) -f $$run/files.f tb/timed/fb_reset_sweep_tb.sv \
    -sdf $(call timed_budget,$(2)):$(TIMED_SWEEP_TOP).dut.u_net=$(TIMED_DIR)/$(1)/sdf/$(2).sdf +neg_tchk -tchk_report $$run/tchk.tsv \
    +period_ns=$(call timed_period,$(1)) +reset_to_output_ns=$(TIMED_RESET_TO_OUTPUT_NS) +timed_trace=$$run/trace.txt \
    $(TIMED_SWEEP_ARGS) $(4) > $$run/sim.log 2>&1 || status=$$?; \
wall=$$(( $$(date +%s) - start )); judged=0; \
python3 scripts/timed_judge.py --tchk $$run/tchk.tsv --exemptions $(TIMED_DIR)/$(1)/exemptions.tsv \
    --registers $(TIMED_DIR)/$(1)/shell/registers_$(2).tsv --trace $$run/trace.txt \
    --sdf $(TIMED_DIR)/$(1)/sdf/$(2).sdf --period-ns $(call timed_period,$(1)) --scope $(TIMED_SWEEP_TOP).dut.u_net. \
    --windows $$run/windows.tsv --rules $(call timed_rules,$(1)) --out $$run/judge.txt > /dev/null || judged=$$?; \
faults=; \
[ $$status -eq 0 ] || faults="$$faults exit-$$status"; \
grep -q '^SWEEP PASS' $$run/sim.log && ! grep -q '^SWEEP FAIL' $$run/sim.log || faults="$$faults sweep"; \
grep -q '^SHELL CHECKS 0 failure' $$run/sim.log && ! grep -q 'SHELL FAIL' $$run/sim.log || faults="$$faults shell"; \
annotated=$$(sed -n 's/^\[sdf\] .*cells \([0-9]*\)\/\([0-9]*\) matched (\([0-9]*\) not found.*parse errors \([0-9]*\).*/\1 \2 \3 \4/p' $$run/sim.log); \
echo "$$annotated" | awk 'NF == 4 && $$1 == $$2 && $$3 == 0 && $$4 == 0 { found = 1 } END { exit !found }' || faults="$$faults sdf"; \
[ $$judged -eq 0 ] || faults="$$faults judge"; \
counts=$$(sed -n '1s/.*excused \(a=[0-9]* b=[0-9]* c=[0-9]*+[0-9]* d=[0-9]* e=[0-9]* f=[0-9]*\).*/\1/p' $$run/judge.txt); \
outcomes=$$(sed -n 's/^SWEEP OUTCOME \([A-Z]*_[0-9]*\) \([0-9]*\)$$/\1:\2/p' $$run/sim.log | tr '\n' ' '); \
echo "$$([ -z "$$faults" ] && echo PASS || echo FAIL) $(2) sweep $${counts:-a=? b=? c=? d=? e=? f=?} $${outcomes}wall=$${wall}s$${faults:+ (}$${faults# }$${faults:+)}" \
    | tee $$run/result.txt; \
[ -z "$$faults" ]
endef

define timed_sweep_rules
.PHONY: timed-sweep-$(1)-$(2)
timed-sweep-$(1)-$(2): timed-shell-$(1)
	@$$(call timed_sweep_run,$(1),$(2),$$(TIMED_DIR)/$(1)/sweep/$(2),)
endef
$(foreach level,$(TIMED_SWEEP_LEVELS),$(foreach corner,$(TIMED_SIM_CORNERS),$(eval $(call timed_sweep_rules,$(level),$(corner)))))

# Both corners of D1, and of each stepping that makes its change, side by
# side.
define timed_sweep_level_rules
.PHONY: timed-sweep-$(1)
timed-sweep-$(1): timed-shell-$(1)
	@$$(MAKE) --no-print-directory -j2 $(foreach corner,$(TIMED_SIM_CORNERS),timed-sweep-$(1)-$(corner)) -o timed-shell-$(1)
endef
$(foreach level,$(filter-out dpd_d,$(TIMED_SWEEP_LEVELS)),$(eval $(call timed_sweep_level_rules,$(level))))

# A run of D1 at the fast corner with one sample at the pins changed after
# the bench has taken note of it must fail the sweep on that sample.
.PHONY: timed-sweep-bad
timed-sweep-bad: timed-shell-dpd_d1
	@$(call timed_sweep_run,dpd_d1,fast_1p32V_m40C,$(TIMED_DIR)/dpd_d1/sweep/bad_input,+corrupt) \
	    && { echo "timed-sweep-bad: the sweep passed a sample that differs from the one sent"; exit 1; } || true
	@grep -m 2 '^SWEEP FAIL .*sample 2043 read' $(TIMED_DIR)/dpd_d1/sweep/bad_input/sim.log \
	    && echo "timed-sweep-bad: the sweep failed on the changed sample, as it must" \
	    || { echo "timed-sweep-bad: the sweep did not fail on the changed sample"; exit 1; }
