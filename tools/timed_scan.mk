# TIMED SCAN SHIFT AND SYNCHRONIZER RUNS
# Poppy runs each level's routed netlist with the delays and timing checks of
# its cells, SRAMs and wires from the level's SDF, from unknown flops. Every
# check reports; scripts/timed_scan_judge.py fails a run on any violation that
# sign-off's crossing report does not excuse.
TIMED_RUN_CPUS ?= $(call cpu_range,6,3)
TIMED_RUN_THREADS ?= 1
TIMED_RUN_LEVELS = dpd dpd_b dpd_c dpd_135 dpd5 dpd_d dpd_e dpd_d1 dpd5_1 dpd_e1 dpd_135_1
TIMED_RUN_CORNERS = slow_1p08V_125C fast_1p32V_m40C
TIMED_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TIMED_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
timed_models = \
	$(TIMED_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(TIMED_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(TIMED_KIT_SRAM)/$(call timed_capture_master,$(1)).v \
	$(TIMED_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(TIMED_KIT_CELLS)/sg13g2_stdcell.v \
	-v $(TIMED_KIT_CELLS)/sg13g2_udp.v
timed_netlist = $(timed_signoff_$(1))/layout/final.v
timed_crossings = $(timed_signoff_$(1))/crossings/crossings.tsv
timed_exemption_list = $$(test -e $(TIMED_DIR)/$(1)/exemptions.tsv && echo --exemptions $(TIMED_DIR)/$(1)/exemptions.tsv)
timed_arrival = $$(awk '$$1 == "$(3)" { print $$2 }' $(TIMED_DIR)/$(1)/sdf/arrivals_$(2).txt)

# The simulator's own counts of violations and of annotated cells, from the
# log $(1), for the judge to hold against the report and the netlist.
timed_judge_counts = \
	--violations "$$(sed -n 's/^\[tchk\] timing checks (report-only, unit 1ps): \([0-9]*\) violation.*/\1/p' $(1))" \
	--annotation "$$(sed -n 's/^\[sdf\] .*cells \([0-9]*\)\/\([0-9]*\) matched .* (\([0-9]*\) applied, \([0-9]*\) unresolved).*parse errors \([0-9]*\).*/\1 \2 \4 \5/p' $(1))"

# $(1) level, $(2) corner, $(3) bench top, $(4) check report
timed_poppy = taskset -c $(TIMED_RUN_CPUS) poppy sim +neg_tchk --threads $(TIMED_RUN_THREADS) --top $(3) \
	-sdf max:$(3).dut=$(TIMED_DIR)/$(1)/sdf/$(2).sdf -tchk_report $(4)

# CHAIN LISTS
# B and C keep A0's chains, as flow/eco_b.mk and flow/eco_c.mk shift them,
# and D1 and the FIFO steppings keep their base's, in a copy of their own.
timed_chains_dpd = $(PNR_DIR)/spare_chains.txt
timed_chains_dpd_b = $(ECO_B_BASE)/spare_chains.txt
timed_chains_dpd_c = $(ECO_B_BASE)/spare_chains.txt
timed_chains_dpd_135 = $(G135_PNR)/spare_chains.txt
timed_chains_dpd5 = $(DPD5_PNR)/spare_chains.txt
timed_chains_dpd_d = $(DPD_D_PNR)/spare_chains.txt
timed_chains_dpd_e = $(DPD_E_PNR)/spare_chains.txt
timed_chains_dpd_d1 = $(DPD_D1_DIR)/spare_chains.txt
timed_chains_dpd5_1 = $(dpd5_1_DIR)/spare_chains.txt
timed_chains_dpd_e1 = $(dpd_e1_DIR)/spare_chains.txt
timed_chains_dpd_135_1 = $(dpd_135_1_DIR)/spare_chains.txt

# SCAN SHIFT
# The tester drives each clock's inputs at that clock's mean arrival in
# shift, the earliest that constraints/dpd_shift.sdc allows (minimum input
# delay 0), because at 40 ns hold is the side a short input path can miss.
# It reads the outputs 0.7 of the period after the arrival, the latest that
# the maximum output delay leaves them to settle. The bench's default, both at
# the falling edge, would change inputs about 18 ns after the arrival, beyond
# the 12 ns the constraints allow.
TIMED_SHIFT_PERIOD = 40.0
TIMED_SCAN_JUDGE = --pass-line 'SCAN PASS' --fail-line 'SCAN FAIL' --scope scan_tb.dut.

# $(1) level, $(2) corner, $(3) run name, $(4) how much earlier clk's inputs change (ns)
define timed_scan_run
	@mkdir -p $(TIMED_DIR)/$(1)/scan
	python3 scripts/scan_shift.py check $(call timed_netlist,$(1)) $(timed_chains_$(1))
	@folder=$(TIMED_DIR)/$(1)/scan; \
	clk_arrival=$(call timed_arrival,$(1),shift_$(2),clk); fb_arrival=$(call timed_arrival,$(1),shift_$(2),fb_clk); \
	[ -n "$$clk_arrival" ] && [ -n "$$fb_arrival" ] || { echo "$(3): no shift arrivals for $(2)"; exit 1; }; \
	offsets=$$(awk -v c=$$clk_arrival -v f=$$fb_arrival -v p=$(TIMED_SHIFT_PERIOD) -v e=$(4) 'BEGIN { \
	    printf "+clk_drive_ns=%.4f +clk_sample_ns=%.4f +fb_drive_ns=%.4f +fb_sample_ns=%.4f", \
	        c - e, c + 0.7 * p, f, f + 0.7 * p }'); \
	start=$$(date +%s.%N); \
	$(call timed_poppy,$(1),$(2),scan_tb,$$folder/$(3).tsv) -DSCAN_DUT=$(call timed_top,$(1)) \
	    tb/scan/scan_tb.sv $(call timed_netlist,$(1)) $(call timed_models,$(1)) \
	    +chains=$(timed_chains_$(1)) $$offsets > $$folder/$(3).log 2>&1 && status=0 || status=$$?; \
	wall=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.1f", e - s }'); \
	echo "simulator exit $$status, wall $$wall s" >> $$folder/$(3).log; \
	python3 scripts/timed_scan_judge.py --name "$(1) scan $(3)" --log $$folder/$(3).log --report $$folder/$(3).tsv \
	    --crossings $(call timed_crossings,$(1)) $(call timed_exemption_list,$(1)) $(TIMED_SCAN_JUDGE) \
	    $(call timed_judge_counts,$$folder/$(3).log) > $$folder/$(3).verdict \
	    && verdict=0 || verdict=$$?; \
	echo "wall $$wall s, simulator exit $$status" >> $$folder/$(3).verdict; \
	cat $$folder/$(3).verdict; \
	test $$status -eq 0 -a $$verdict -eq 0
endef

define timed_scan_rules
.PHONY: timed-scan-$(1) $(addprefix timed-scan-$(1)-,$(TIMED_RUN_CORNERS))
timed-scan-$(1): $(addprefix timed-scan-$(1)-,$(TIMED_RUN_CORNERS))
$(addprefix timed-scan-$(1)-,$(TIMED_RUN_CORNERS)): timed-scan-$(1)-%:
	$$(call timed_scan_run,$(1),$$*,$$*,0)
endef
$(foreach level,$(TIMED_RUN_LEVELS),$(eval $(call timed_scan_rules,$(level))))

.PHONY: timed-scan timed-scan-bad
timed-scan: $(addprefix timed-scan-,$(TIMED_RUN_LEVELS))
	@grep -h '^TIMED \|^wall' $(foreach level,$(TIMED_RUN_LEVELS),$(TIMED_DIR)/$(level)/scan/*_1p*.verdict)

# BAD INPUT
# The judge must fail a run whose inputs change inside the first flops'
# setup window. At D's fast corner, clk's inputs driven 0.45 ns before the
# clock arrival put the head of chain 7, behind a clock gate, there; the
# other chains on clk then take their input an edge early, which the bench
# itself fails.
TIMED_SCAN_BAD_LEVEL ?= dpd_d
TIMED_SCAN_BAD_EARLY ?= 0.45
timed-scan-bad:
	$(call timed_scan_run,$(TIMED_SCAN_BAD_LEVEL),fast_1p32V_m40C,early_inputs,$(TIMED_SCAN_BAD_EARLY)) \
	    && { echo "timed-scan-bad: the early-input run passed"; exit 1; } || true
	grep -q '^  FIRED .* setup ' $(TIMED_DIR)/$(TIMED_SCAN_BAD_LEVEL)/scan/early_inputs.verdict
	grep -qx 'TIMED FAIL $(TIMED_SCAN_BAD_LEVEL) scan early_inputs' \
	    $(TIMED_DIR)/$(TIMED_SCAN_BAD_LEVEL)/scan/early_inputs.verdict
	@echo "timed-scan-bad: the judge failed the early-input run on a setup check that stays on"

# DIRECTED SYNCHRONIZER RUNS
# One run per synchronizer, level and corner. scripts/timed_sync.py writes the
# level's stage instances, launching registers and check limits for the bench,
# after confirming the set against sign-off's crossing report. Runs of one
# corner share the written names, so each run renames its own copy into place.
TIMED_SYNCHRONIZERS = u_core_reset u_fb_reset u_core_reset_seen u_fb_reset_seen u_arm_sync u_overflow_sync \
	u_read_pointer_sync u_write_pointer_sync
TIMED_SYNC_JUDGE = --pass-line 'SYNC PASS' --fail-line 'SYNC FAIL' --scope sync_tb.dut.

# $(1) level, $(2) corner, $(3) synchronizer, $(4) run name, $(5) further options
define timed_sync_run
	@folder=$(TIMED_DIR)/$(1)/directed/$(2); mkdir -p $$folder; \
	python3 scripts/timed_sync.py $(call timed_netlist,$(1)) $(TIMED_DIR)/$(1)/sdf/$(2).sdf \
	    $(call timed_crossings,$(1)) $$folder/sync_names.$(4) > $$folder/$(4).log 2>&1 || { cat $$folder/$(4).log; exit 1; }; \
	mv -f $$folder/sync_names.$(4) $$folder/sync_names.svh; \
	start=$$(date +%s.%N); \
	$(call timed_poppy,$(1),$(2),sync_tb,$$folder/$(4).tsv) -DSYNC_DUT=$(call timed_top,$(1)) +incdir+$$folder \
	    tb/timed/sync_tb.sv $(call timed_netlist,$(1)) $(call timed_models,$(1)) \
	    +sync=$(3) +period_ns=$(call timed_period,$(1)) $(5) >> $$folder/$(4).log 2>&1 && status=0 || status=$$?; \
	wall=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.1f", e - s }'); \
	echo "simulator exit $$status, wall $$wall s" >> $$folder/$(4).log; \
	python3 scripts/timed_scan_judge.py --name "$(1) $(2) $(4)" --log $$folder/$(4).log --report $$folder/$(4).tsv \
	    --crossings $(call timed_crossings,$(1)) $(call timed_exemption_list,$(1)) $(TIMED_SYNC_JUDGE) \
	    $(call timed_judge_counts,$$folder/$(4).log) > $$folder/$(4).verdict && verdict=0 || verdict=$$?; \
	grep -E '^(calibration|event|  )' $$folder/$(4).log >> $$folder/$(4).verdict || true; \
	grep -E '^FAIL ' $$folder/$(4).log >> $$folder/$(4).verdict || true; \
	echo "wall $$wall s, simulator exit $$status" >> $$folder/$(4).verdict; \
	cat $$folder/$(4).verdict; \
	test $$status -eq 0 -a $$verdict -eq 0
endef

define timed_directed_rules
.PHONY: timed-directed-$(1)
timed-directed-$(1): $(foreach corner,$(TIMED_RUN_CORNERS),$(addprefix timed-directed-$(1)-$(corner)-,$(TIMED_SYNCHRONIZERS)))
endef

define timed_directed_run_rule
.PHONY: timed-directed-$(1)-$(2)-$(3)
timed-directed-$(1)-$(2)-$(3):
	$$(call timed_sync_run,$(1),$(2),$(3),$(3),)
endef
$(foreach level,$(TIMED_RUN_LEVELS),$(eval $(call timed_directed_rules,$(level))))
$(foreach level,$(TIMED_RUN_LEVELS),$(foreach corner,$(TIMED_RUN_CORNERS),$(foreach sync,$(TIMED_SYNCHRONIZERS),\
	$(eval $(call timed_directed_run_rule,$(level),$(corner),$(sync))))))

.PHONY: timed-directed timed-directed-bad
timed-directed: $(addprefix timed-directed-,$(TIMED_RUN_LEVELS))
	@grep -h '^TIMED ' $(foreach level,$(TIMED_RUN_LEVELS),$(TIMED_DIR)/$(level)/directed/*/u_*.verdict)

# BAD INPUTS
# Two runs of A0's core reset synchronizer at the slow corner must fail: one
# with every placed event moved 0.4 ns later, out of reach of the clock, and
# one whose violated checks put X into their registers, which then reaches
# the stage's output.
TIMED_SYNC_BAD_LEVEL ?= dpd
TIMED_SYNC_BAD_FOLDER = $(TIMED_DIR)/$(TIMED_SYNC_BAD_LEVEL)/directed/slow_1p08V_125C
timed-directed-bad:
	$(call timed_sync_run,$(TIMED_SYNC_BAD_LEVEL),slow_1p08V_125C,u_core_reset,late_events,+aim_shift_ns=0.4) \
	    && { echo "timed-directed-bad: the late-event run passed"; exit 1; } || true
	grep -q 'beyond 0.3 ns' $(TIMED_SYNC_BAD_FOLDER)/late_events.verdict
	$(call timed_sync_run,$(TIMED_SYNC_BAD_LEVEL),slow_1p08V_125C,u_core_reset,unknown_stage,-tchk_xgen) \
	    && { echo "timed-directed-bad: the run with X from its checks passed"; exit 1; } || true
	grep -q 'first stage unknown after the event' $(TIMED_SYNC_BAD_FOLDER)/unknown_stage.verdict
	@echo "timed-directed-bad: both runs failed as they should"
