# TIMED GATE-LEVEL SIMULATION
# Each level's routed database, with the parasitics that its sign-off run
# extracted, gives the delays and clock arrivals of every timed run. The rules
# read the sign-off folders as they stand, so they run after sign-off.
TIMED_DIR ?= build/timed
TIMED_LEVELS = dpd dpd_b dpd_c dpd_135 dpd5 dpd_d dpd_e dpd_d1 dpd5_1 dpd_e1 dpd_135_1
TIMED_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
TIMED_CPUS ?= $(call cpu_range,0,15)
RESET_TO_OUTPUT_NS ?= 8.5
SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# LEVELS
# Sign-off folder, routed DEF, top module, bench define, clock period and
# constraints of each level. B, C, D1 and the FIFO steppings run on their
# stepped databases.
timed_signoff_dpd = build/signoff/dpd
timed_signoff_dpd_b = $(ECO_B_DIR)/signoff
timed_signoff_dpd_c = $(ECO_C_DIR)/signoff
timed_signoff_dpd_135 = $(G135_DIR)/signoff
timed_signoff_dpd5 = $(DPD5_DIR)/signoff
timed_signoff_dpd_d = $(DPD_D_DIR)/signoff
timed_signoff_dpd_e = $(DPD_E_DIR)/signoff
timed_signoff_dpd_d1 = $(DPD_D1_DIR)/signoff
timed_signoff_dpd5_1 = $(dpd5_1_DIR)/signoff
timed_signoff_dpd_e1 = $(dpd_e1_DIR)/signoff
timed_signoff_dpd_135_1 = $(dpd_135_1_DIR)/signoff

timed_def_dpd = $(PNR_DIR)/final.def
timed_def_dpd_b = $(ECO_B_DIR)/final.def
timed_def_dpd_c = $(ECO_C_DIR)/final.def
timed_def_dpd_135 = $(G135_PNR)/final.def
timed_def_dpd5 = $(DPD5_PNR)/final.def
timed_def_dpd_d = $(DPD_D_PNR)/final.def
timed_def_dpd_e = $(DPD_E_PNR)/final.def
# D1 and the FIFO steppings take the layout that their sign-off exported,
# beside that sign-off's netlist and parasitics.
timed_def_dpd_d1 = $(timed_signoff_dpd_d1)/layout/final.def
timed_def_dpd5_1 = $(timed_signoff_dpd5_1)/layout/final.def
timed_def_dpd_e1 = $(timed_signoff_dpd_e1)/layout/final.def
timed_def_dpd_135_1 = $(timed_signoff_dpd_135_1)/layout/final.def

timed_top = $(if $(filter dpd5 dpd5_1,$(1)),dpd5,dpd)
timed_define_dpd =
timed_define_dpd_b = DPD_REVISION_B
timed_define_dpd_c = DPD_REVISION_C
timed_define_dpd_135 = DPD_REVISION_B
timed_define_dpd5 = DPD5
timed_define_dpd_d = DPD_REVISION_C
timed_define_dpd_e = DPD_REVISION_C
timed_define_dpd_d1 = DPD_REVISION_C DPD_REVISION_D1
timed_define_dpd5_1 = DPD5 DPD_REVISION_D1
timed_define_dpd_e1 = DPD_REVISION_C DPD_REVISION_D1
timed_define_dpd_135_1 = DPD_REVISION_B DPD_REVISION_D1
timed_period = $(if $(filter dpd_135 dpd_135_1,$(1)),7.407,8.695)
timed_constraints = $(if $(filter dpd_135 dpd_135_1,$(1)),constraints/dpd_135,constraints)
timed_capture_master = $(if $(filter dpd_e dpd_e1,$(1)),RM_IHPSG13_1P_1024x64_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist)
timed_macro_lefs = $(SRAM_LEFS)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_LEFS)/$(call timed_capture_master,$(1)).lef

# DELAYS AND CLOCK ARRIVALS
# One session a corner. The shift mode's arrivals are measured with its own
# constraints and need no delay file of their own.
define timed_sdf_rules
.PHONY: timed-sdf-$(1)
timed-sdf-$(1):
	@mkdir -p $(TIMED_DIR)/$(1)/sdf
	@for corner in $(TIMED_CORNERS); do \
	    libs=$$$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$$$/\1/p' $(timed_signoff_$(1))/timing/func/$$$$corner/sta.tcl | tr -d '"'); \
	    [ -n "$$$$libs" ] || { echo "timed-sdf-$(1): no liberty list in sign-off's $$$$corner session"; exit 1; }; \
	    for mode in func shift; do \
	        sdf=; reset_paths=0; \
	        if [ $$$$mode = func ]; then sdf=$(TIMED_DIR)/$(1)/sdf/$$$$corner.sdf; reset_paths=1; fi; \
	        LIBERTY="$$$$libs" MACRO_LEFS="$(call timed_macro_lefs,$(1))" DEF=$(timed_def_$(1)) \
	        SPEF=$(timed_signoff_$(1))/parasitics/$$$$corner.spef SDC=$(call timed_constraints,$(1))/dpd_$$$$mode.sdc \
	        SDF=$$$$sdf ARRIVALS=$(TIMED_DIR)/$(1)/sdf/arrivals_$$$${mode}_$$$$corner.txt RESET_PATHS=$$$$reset_paths \
	        $(PNR_RUN) flow/timed_sdf.tcl > $(TIMED_DIR)/$(1)/sdf/$$$${mode}_$$$$corner.log 2>&1 & \
	    done; \
	done; \
	wait; failed=0; \
	for corner in $(TIMED_CORNERS); do \
	    for mode in func shift; do \
	        grep -q '^clk ' $(TIMED_DIR)/$(1)/sdf/arrivals_$$$${mode}_$$$$corner.txt 2>/dev/null || failed=1; \
	    done; \
	    [ -s $(TIMED_DIR)/$(1)/sdf/$$$$corner.sdf ] || failed=1; \
	done; \
	[ $$$$failed -eq 0 ] || { echo "timed-sdf-$(1): a session failed, see $(TIMED_DIR)/$(1)/sdf"; exit 1; }
	@python3 scripts/reset_to_output.py --limit $(RESET_TO_OUTPUT_NS) --level $(1) $(TIMED_DIR)/$(1)/sdf/arrivals_func_*.txt
endef
$(foreach level,$(TIMED_LEVELS),$(eval $(call timed_sdf_rules,$(level))))

.PHONY: timed-sdf reset-to-output-bad
timed-sdf: $(addprefix timed-sdf-,$(TIMED_LEVELS))

# The bound's check against a limit that A0's slow corner exceeds. It reads
# A0's arrivals as they stand, so that it never rewrites a delay file that a
# timed run is reading.
reset-to-output-bad:
	@ls $(TIMED_DIR)/dpd/sdf/arrivals_func_*.txt > /dev/null
	@if python3 scripts/reset_to_output.py --limit 7.0 --level dpd $(TIMED_DIR)/dpd/sdf/arrivals_func_*.txt; then \
	    echo "reset-to-output-bad: a 7.0 ns limit passed"; exit 1; \
	else echo "reset-to-output-bad: a 7.0 ns limit fails, as it must"; fi

# JUDGE CASES
# Rows cut from real runs, one inside and one outside each rule's window for
# every domain it covers, each judged alone against its expected first line.
TIMED_JUDGE_CASES ?= tests/cases/timed_judge
TIMED_JUDGE_CASES_OUT ?= build/judge_cases

.PHONY: timed-judge-cases timed-judge-cases-bad
timed-judge-cases:
	@python3 scripts/timed_judge_cases.py --cases $(TIMED_JUDGE_CASES) --judge scripts/timed_judge.py \
	    --out $(TIMED_JUDGE_CASES_OUT)/judged

# f_feedback's inside row is moved 200 ns later, past its window's close at
# 536,743.538 ns. The target passes only if the cases then fail on that row
# alone.
timed-judge-cases-bad:
	@bad=build/judge_cases/bad; rm -rf $$bad; mkdir -p $$bad; \
	cp -r $(TIMED_JUDGE_CASES)/f_feedback $$bad/; \
	awk -F'\t' '$$1 == "case" || $$1 == "f_feedback"' $(TIMED_JUDGE_CASES)/expected.tsv > $$bad/expected.tsv; \
	awk -F'\t' -v OFS='\t' 'NR > 1 { $$1 += 200000; $$5 += 200000; $$6 += 200000 } { print }' \
	    $(TIMED_JUDGE_CASES)/f_feedback/inside.tsv > $$bad/f_feedback/inside.tsv; \
	if $(MAKE) --no-print-directory timed-judge-cases TIMED_JUDGE_CASES=$$bad TIMED_JUDGE_CASES_OUT=$$bad > $$bad/cases.txt 2>&1; then \
	    echo "timed-judge-cases-bad: the cases passed with f_feedback's inside row outside its window"; exit 1; \
	elif grep -q '^MISMATCH f_feedback inside rules abcdef: JUDGE FAIL' $$bad/cases.txt \
	    && [ $$(grep -c '^MISMATCH' $$bad/cases.txt) -eq 1 ] && grep -q '^CASES FAIL 1 of 2 ' $$bad/cases.txt; then \
	    echo "timed-judge-cases-bad: f_feedback's inside row, moved 200 ns past its window, failed the cases, as it must"; \
	else echo "timed-judge-cases-bad: the cases failed, but not on the moved row alone (see $$bad/cases.txt)"; exit 1; fi
