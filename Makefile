SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all signoff-shared signoff-e signoff-a0 signoff-b signoff-c signoff-135 signoff-dpd5 signoff-d sim-mutant synth equiv equiv-placed early early-synth check-mag0 check-mag0-placed signoff signoff-ci ci signoff-timed timed-lane-runs timed-lane-glitch timed-lane-shift FORCE

NUM_TERMS ?= 4
# Each capture buffer's SRAM master.
CAPTURE_MASTER ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# CORES
# Each group of runs is pinned to its own cores, counted from the first one
# given here, and moves to the last cores of a machine that has too few.
# Thread counts stay as set, so the results do not depend on the machine.
CORES := $(shell nproc)
cpu_range = $(shell first=$(1); count=$(2); cores=$(CORES); \
	if [ $$count -gt $$cores ]; then count=$$cores; fi; \
	if [ $$((first + count)) -gt $$cores ]; then first=$$((cores - count)); fi; \
	echo $$first-$$((first + count - 1)))
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/dpd_func.sdc

all: synth

include $(sort $(wildcard tools/*.mk))

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
place:
	@echo "flow/flow.mk is missing, so there is no placement flow"; exit 1
endif

include flow/scan_sim.mk
include flow/views.mk
include flow/eco_b.mk
include flow/eco_c.mk
include flow/dpd_135.mk
include flow/dpd5.mk
include flow/dpd5_bench.mk
include flow/dpd_d_lockstep.mk
include flow/dpd_d.mk
include flow/dpd_d1.mk
include flow/dpd_d1_lockstep.mk
include flow/dpd_e.mk
include flow/dpd_e_lockstep.mk
include flow/fifo_stepping.mk
include flow/fb_reset_errata.mk
include flow/macro_states.mk
include flow/event_wait.mk
include flow/timed.mk
include flow/bench_rerun.mk

PLACED_DEF ?= build/pnr/place.def
PLACED_NETLIST ?= build/pnr/place.v

# CONTENT STAMPS
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and not on a newer date.
# $(1) files, $(2) settings
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(sort $(1)); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# SYNTHESIS
RTL_FILES = $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/*.v rtl/*.f))
SYNTH_INPUTS = $(sort rtl/dpd.f $(RTL_FILES)) $(sort $(wildcard constraints/*.sdc $(dir $(SYNTH_SDC))*.sdc) $(SYNTH_SDC)) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),NUM_TERMS=$(NUM_TERMS))

$(SYNTH_DIR)/dpd.v: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(NUM_TERMS))

synth: $(SYNTH_DIR)/dpd.v

# EQUIVALENCE
REFERENCE_INPUTS = $(sort rtl/dpd.f $(RTL_FILES)) tools/tools.mk

$(EQUIV_DIR)/ref/inputs.sha256: $(REFERENCE_INPUTS) FORCE
	$(call stamp,$(REFERENCE_INPUTS),NUM_TERMS=$(NUM_TERMS))

$(EQUIV_DIR)/ref/ref.v: $(EQUIV_DIR)/ref/inputs.sha256
	$(call write_reference,$(EQUIV_DIR)/ref)

$(EQUIV_DIR)/synth/inputs.sha256: $(EQUIV_DIR)/ref/ref.v $(SYNTH_DIR)/dpd.v $(EQUIV_JOB) FORCE
	$(call stamp,$(EQUIV_DIR)/ref/ref.v $(SYNTH_DIR)/dpd.v $(EQUIV_JOB))

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha256
	rm -f $@
	$(call prove_equal,$(EQUIV_DIR)/synth/job,$(EQUIV_DIR)/ref,$(SYNTH_DIR)/dpd.v,$(SYNTH_DIR)/stages)
	touch $@

$(EQUIV_DIR)/placed/inputs.sha256: $(EQUIV_DIR)/ref/ref.v $(PLACED_NETLIST) $(EQUIV_JOB) FORCE
	$(call stamp,$(EQUIV_DIR)/ref/ref.v $(PLACED_NETLIST) $(EQUIV_JOB))

$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/placed/inputs.sha256 $(SYNTH_DIR)/dpd.v
	rm -f $@
	$(call prove_equal,$(EQUIV_DIR)/placed/job,$(EQUIV_DIR)/ref,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

equiv: $(EQUIV_DIR)/synth/pass

equiv-placed: $(EQUIV_DIR)/placed/pass

# NETLIST CHECKS
check-mag0: $(SYNTH_DIR)/dpd.v
	tclsh scripts/check_mag0.tcl $<

check-mag0-placed: $(PLACED_NETLIST)
	tclsh scripts/check_mag0.tcl $<

# BENCH AGAINST A KNOWN MUTANT
# With the clock of one feedback FIFO entry's gate inverted, the entry loads
# the same word half a cycle early and no port shows it in zero-delay
# simulation. The bench's own entry check must fail on it in both simulators.
MUTANT_DIR ?= build/mutant
MUTANT_PATCH = tests/mutants/fifo_entry_clock.patch

$(MUTANT_DIR)/rtl/dpd.f: $(MUTANT_PATCH) $(RTL_FILES)
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	cp -r rtl $(MUTANT_DIR)/rtl
	patch -s -d $(MUTANT_DIR) -p1 < $(MUTANT_PATCH)

sim-mutant: $(MUTANT_DIR)/rtl/dpd.f
	rm -rf $(MUTANT_DIR)/sim
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(MUTANT_DIR)/sim SIM_CPUS=$(SIM_CPUS) \
	    SIM_RTL="$(addprefix $(MUTANT_DIR)/,$(shell cat rtl/dpd.f))" sim-verilator sim-four-state
	@for simulator in verilator four-state; do \
	  caught=$$(grep -c "^FAIL $$simulator " $(MUTANT_DIR)/sim/results.txt || true); \
	  runs=$$(grep -c "^[A-Z]* $$simulator " $(MUTANT_DIR)/sim/results.txt || true); \
	  echo "$$simulator: $$caught of $$runs runs fail on the mutant"; \
	  test "$$runs" -gt 0 && test "$$caught" -gt 0 || { echo "MUTANT SURVIVED in $$simulator"; exit 1; }; \
	done
	@grep -h "away from a rising edge of fb_clk" $(MUTANT_DIR)/sim/logs/*.log | sed -n 1,2p

# SIGN-OFF
# The early run holds the constraints to the specification's limits before
# routing. The whole run needs the routed layout that the flow builds.
early-synth: $(SYNTH_DIR)/dpd.v
	signoff run signoff/dpd.toml --early $< --out $(SYNTH_DIR)/early

early: $(PLACED_DEF)
	signoff run signoff/dpd.toml --early $<

CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-ci:
	signoff run signoff/dpd.toml --only $(CI_CHECKS)

SIGNOFF_FILES ?= $(SYNTH_DIR)/dpd.v build/pnr/final.def build/pnr/final.gds

# The whole run is followed by the project's own checks of what the command
# does not measure: floorplan, spares, clock tree, feed points and scan shift.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv, and a later
# run with SIGNOFF_ARGS=--release compares a clean checkout with them.
SIGNOFF_ARGS ?=

# SHARED DATABASES
# A0's synthesis, layout and GDS, B's patched tree and layout, and C's
# patched tree are read by more than one level. The first step builds them in
# one make, without parallel jobs, before the levels start: each level's run
# is a make of its own, which would otherwise build whatever is missing at
# the same time as the others, into the same files.
SHARED_DATABASES = $(SIGNOFF_FILES) $(ECO_B_TREE)/rtl/dpd.f $(ECO_B_DIR)/design.json $(ECO_B_DIR)/final.gds \
	$(ECO_C_DIR)/design.json

signoff-shared: $(SHARED_DATABASES)
	$(MAKE) --no-print-directory a0-check

# The three revisions, dpd5 and D run side by side, then the 135 MHz grade
# on A0's cores beside dpd_e and D1 on any core, then the FIFO steppings of
# dpd5, dpd_e and the grade on five cores each. dpd5 shares B's and C's
# cores, and D takes any core; their design-rule decks run one rule set a
# core for most of the run. Six whole runs side by side took over 43 GB, and
# the kernel stopped D's for want of memory, so dpd_e waits for the second
# step, as D1 must, since it steps D's layout.
# Every step runs whatever an earlier one failed on, and the status is kept.
signoff:
	$(MAKE) --no-print-directory -j1 signoff-shared
	status=0; \
	$(MAKE) --no-print-directory -j5 -k signoff-a0 signoff-b signoff-c signoff-dpd5 signoff-d || status=1; \
	$(MAKE) --no-print-directory -j3 -k signoff-135 signoff-e signoff-d1 || status=1; \
	$(MAKE) --no-print-directory -j3 -k $(addprefix signoff-,$(FIFO_STEPPINGS)) || status=1; \
	$(MAKE) --no-print-directory signoff-timed || status=1; \
	exit $$status

# TIMED RUNS
# Every level's delays come from its own sign-off folder, so the timed runs
# follow the last whole run and take the whole machine. The seventy bench
# runs take eleven cores (41 minutes on nine) and the glitch runs three,
# levels side by side, since a timed workload with its activity takes up to
# 12 minutes. The scan shift, the directed synchronizer runs and the SRAM
# pin-hold runs take the last core. Each lane runs its checks seen to fail
# beside its own.
TIMED_LANES = timed-lane-runs timed-lane-glitch timed-lane-shift

signoff-timed:
	@echo "timed runs start $$(date -u +%FT%TZ)"
	$(MAKE) --no-print-directory -j2 timed-sdf
	status=0; $(MAKE) --no-print-directory -j3 -k $(TIMED_LANES) || status=1; \
	echo "timed runs end $$(date -u +%FT%TZ)"; exit $$status

timed-lane-runs:
	status=0; \
	$(MAKE) --no-print-directory timed-sim TIMED_SIM_CPUS=$(call cpu_range,0,11) TIMED_SIM_JOBS=11 || status=1; \
	$(MAKE) --no-print-directory timed-shell-bad TIMED_SIM_CPUS=$(call cpu_range,0,11) || status=1; \
	$(MAKE) --no-print-directory timed-judge-bad || status=1; \
	$(MAKE) --no-print-directory timed-judge-cases || status=1; \
	$(MAKE) --no-print-directory timed-judge-cases-bad || status=1; \
	$(MAKE) --no-print-directory -j3 timed-sweep-dpd_d1-slow_1p08V_125C timed-sweep-dpd_d1-fast_1p32V_m40C timed-sweep-bad \
	    $(foreach level,$(FIFO_STEPPINGS),timed-sweep-$(level)-slow_1p08V_125C timed-sweep-$(level)-fast_1p32V_m40C) \
	    TIMED_SIM_CPUS=$(call cpu_range,0,11) || status=1; \
	exit $$status

timed-lane-glitch:
	status=0; \
	$(MAKE) --no-print-directory -j3 glitch-check GLITCH_CPUS=$(call cpu_range,11,3) || status=1; \
	$(MAKE) --no-print-directory glitch-check-low || status=1; \
	exit $$status

timed-lane-shift:
	status=0; \
	for step in reset-to-output-bad timed-scan timed-scan-bad timed-directed timed-directed-bad \
	    sram-hold-dpd_d sram-hold-dpd_d1 sram-hold-dpd_e sram-hold-mutant104; do \
	    $(MAKE) --no-print-directory $$step TIMED_RUN_CPUS=$(call cpu_range,14,1) SRAM_HOLD_CPUS=$(call cpu_range,14,1) \
	        || status=1; \
	done; \
	exit $$status

# D's whole run, then the project's own checks and its lockstep against C.
# D1's, with its stepping's checks, stands in flow/dpd_d1.mk.
signoff-d:
	$(MAKE) --no-print-directory dpd-d-signoff
	$(MAKE) --no-print-directory dpd-d-checks

# dpd_e's whole run, then the project's own checks and its lockstep against C.
signoff-e:
	$(MAKE) --no-print-directory dpd-e-signoff
	$(MAKE) --no-print-directory dpd-e-checks

# The grade's whole run, then the project's own checks as on A0.
signoff-135:
	$(MAKE) --no-print-directory g135-signoff
	$(MAKE) --no-print-directory g135-checks

signoff-a0: $(SIGNOFF_FILES)
	taskset -c $(PNR_CPUS) signoff run signoff/dpd.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory layout-checks scan-sim sim sim-mutant

# B's synthesis runs before its checks, since the equivalence proof reads the
# netlist that sign-off's call builds.
signoff-b: $(SIGNOFF_FILES) $(ECO_B_DIR)/final.gds $(ECO_B_TREE)/rtl/dpd.f
	$(MAKE) --no-print-directory eco-b-synth
	$(MAKE) --no-print-directory eco-b-signoff eco-b-equiv eco-b-xor eco-b-scan eco-b-spares

# C's whole run, then the project's own checks of the stepping. B's layout
# and tree are built here first, so that B's and C's runs do not both build
# them.
signoff-c: $(SIGNOFF_FILES) $(ECO_B_DIR)/final.gds $(ECO_B_TREE)/rtl/dpd.f
	$(MAKE) --no-print-directory eco-c-signoff
	$(MAKE) --no-print-directory eco-c-equiv eco-c-xor eco-c-scan eco-c-spares eco-c-sim-b

# dpd5's whole run, then the project's own checks and its bench.
signoff-dpd5:
	$(MAKE) --no-print-directory dpd5-signoff
	$(MAKE) --no-print-directory dpd5-checks

# B is held to the limits before routing as A0 is, on the stepped database.
early-b: build/eco_b/final.def build/eco_b/design.json
	signoff run signoff/dpd_b.toml --early $< --out build/eco_b/early

# CONTINUOUS INTEGRATION
# Every step runs, also after a failure, and the last line counts them. The
# steps of dpd_e and the run of D1's RTL read no file of another level, so
# they run as a second lane beside the others, on the last cores, and their
# log follows the main lane's. D1's early run takes D's placement, and the
# run that D fails takes D's tree, so both follow D's steps. Each FIFO
# stepping's early run takes its base's placement and follows its base's
# steps, and dpd_e1's run of fb_reset_edge must pass.
CI_STEPS ?= signoff-ci sim sim-mutant synth check-mag0 place equiv-placed early check-mag0-placed check-floorplan check-spares scan-sim-placed early-b early-c g135-early dpd5-synth dpd5-place dpd5-floorplan-check-placed dpd5-early \
	dpd-d-synth dpd-d-place dpd-d-floorplan-check-placed dpd-d-early dpd-d1-early fb-reset-dpd_d timed-judge-cases timed-judge-cases-bad \
	dpd5_1-early dpd_135_1-early
CI_SIDE_STEPS ?= dpd-e-synth dpd-e-place dpd-e-floorplan-check-placed dpd-e-early fb-reset-dpd_d1 dpd_e1-early fb-reset-dpd_e1
CI_SIDE_ARGS ?= DPD_E_CPUS=$(call cpu_range,11,4) DPD_E_TOOL_CPUS=$(call cpu_range,11,4) FB_RESET_CPUS=$(call cpu_range,11,4) \
	stepping_cpus_dpd_e1=$(call cpu_range,11,4)

# $(1) steps, $(2) make arguments, $(3) file that takes the count
define ci_lane
passed=0; failed=0; \
for step in $(1); do \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step $(2) 2>&1 | sed -u 's/^/    /'; then \
    passed=$$((passed + 1)); \
  else \
    failed=$$((failed + 1)); \
    echo "== $$step failed"; \
  fi; \
done; \
echo "$$passed $$failed" > $(3)
endef

ci:
	@mkdir -p build
	@rm -f build/ci_main.count build/ci_side.count
	@( $(call ci_lane,$(CI_SIDE_STEPS),$(CI_SIDE_ARGS),build/ci_side.count) ) > build/ci_side.log 2>&1 & side=$$!; \
	$(call ci_lane,$(CI_STEPS),,build/ci_main.count); \
	wait $$side; \
	cat build/ci_side.log; \
	read main_passed main_failed < build/ci_main.count || { main_passed=0; main_failed=1; }; \
	read side_passed side_failed < build/ci_side.count || { side_passed=0; side_failed=1; }; \
	echo "$$((main_passed + side_passed)) passed, $$((main_failed + side_failed)) failed"; \
	test $$((main_failed + side_failed)) -eq 0
