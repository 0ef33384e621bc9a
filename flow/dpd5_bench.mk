# DERIVATIVE DPD5 BENCH
# The bench and model of A0, B and C run dpd5 at five terms under the define
# DPD5, which also turns on the checks of B and C. Each group of runs works
# in a folder of its own under build/dpd5, whose rtl/ is the RTL under test.
DPD5_RUNS = tb/dpd5_runs.txt
DPD5_BENCH = $(DPD5_DIR)/bench
DPD5_SIM_CPUS ?= $(call cpu_range,12,3)
DPD5_SIM_THREADS ?= 3
DPD5_BYPASS_RUN = +test=bypass_end

.PHONY: dpd5-sim dpd5-sim-c5 dpd5-sim-mutant

# SIGN-OFF CONFIGURATION
# Sign-off takes twelve runs at most: the first twelve of the list. The nine
# runs of A0 and B come first, because each has a purpose that no other run
# holds at five terms (latency, reload time and throughput, handshakes,
# feedback offsets, datapath and saturation flag, feedback loss, error
# statuses, reset phases, start from random values). bypass_end, mode_clamp
# and reset_held follow. bypass_end ends bypass into each index mode from
# either mode, enters it with both bits, swaps between active sets with
# truncate set and sends the mode change of the firmware procedure as one
# burst, which are the main cases of C's six mode runs. Those six run in
# make dpd5-sim with the rest of the list.
define dpd5_design
import json, sys
design = json.load(open("design.json"))
runs = [line.strip() for line in open("$(DPD5_RUNS)") if line.strip()]
design["top"] = "dpd5"
design["bench"]["defines"] = ["DPD5"]
design["bench"]["plusargs"] = runs
json.dump(design, open(sys.argv[1], "w"), indent=2)
design["bench"]["plusargs"] = runs[:$(SIGNOFF_RUN_LIMIT)]
design["files"] = ["$(DPD5_TREE)/" + name for name in design["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export dpd5_design

# One run folder: $(1) folder, $(2) RTL folder it points at.
define bench_folder
mkdir -p $(1)
ln -sfn $(CURDIR)/$(2) $(1)/rtl
for folder in model tb tools; do ln -sfn $(CURDIR)/$$folder $(1)/$$folder; done
endef

$(DPD5_DIR)/design.json: design.json $(DPD5_RUNS) $(DPD5_TREE)/rtl/dpd.f
	$(call bench_folder,$(DPD5_BENCH),$(DPD5_TREE)/rtl)
	python3 -c "$$dpd5_design" $(DPD5_BENCH)/design.json $@

# RUNS
DPD5_SIM = $(CURDIR)/$(DPD5_BENCH)/sim
DPD5_SIM_MAKE = $(MAKE) --no-print-directory -f tools/sim.mk SIM_CPUS=$(DPD5_SIM_CPUS) SIM_THREADS=$(DPD5_SIM_THREADS)

dpd5-sim: $(DPD5_DIR)/design.json
	rm -rf $(DPD5_SIM)
	$(DPD5_SIM_MAKE) -C $(DPD5_BENCH) SIM_BUILD=$(DPD5_SIM) SIM_KIT='$(SIM_KIT) +define+DPD5' \
	    sim-verilator sim-four-state
	@runs=$$(grep -c '' $(DPD5_SIM)/results.txt); passed=$$(grep -c '^PASS' $(DPD5_SIM)/results.txt || true); \
	echo "$$passed of $$runs runs passed"; test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"

# C'S RTL AT FIVE TERMS
# C delays bypass by one stage, so at five terms its first computed output
# comes one sample early and reads the oldest index in the old mode. The
# bypass run must fail there in both simulators.
DPD5_C5 = $(DPD5_DIR)/bench_c5
DPD5_C5_SIM = $(CURDIR)/$(DPD5_C5)/sim

$(DPD5_C5)/design.json: $(DPD5_RUNS) $(ECO_C_TREE)/rtl/dpd.f
	$(call bench_folder,$(DPD5_C5),$(ECO_C_TREE)/rtl)
	grep -m 1 -e '$(DPD5_BYPASS_RUN) ' $(DPD5_RUNS) \
	    | python3 -c 'import json, sys; json.dump({"bench": {"plusargs": [sys.stdin.read().strip()]}}, sys.stdout)' > $@

dpd5-sim-c5: $(DPD5_C5)/design.json
	rm -rf $(DPD5_C5_SIM)
	$(DPD5_SIM_MAKE) -C $(DPD5_C5) SIM_BUILD=$(DPD5_C5_SIM) SIM_KIT='$(SIM_KIT) +define+DPD5 +define+DPD_MODULE=dpd' \
	    sim-verilator sim-four-state
	@grep -h '^ERROR' $(DPD5_C5_SIM)/logs/*.log | sed -n 1,3p
	@runs=$$(grep -c '' $(DPD5_C5_SIM)/results.txt); failed=$$(grep -c '^FAIL' $(DPD5_C5_SIM)/results.txt || true); \
	echo "$$failed of $$runs runs of $(DPD5_BYPASS_RUN) fail on C's RTL at five terms, as they must"; \
	test "$$runs" -gt 0 && test "$$failed" -eq "$$runs"

# RSP_VALID WITHOUT ITS ASYNCHRONOUS RESET
# The mutant starts at 0 in a zero-initialized Verilator run, so only a run
# that asserts rst_n while a response is held can show it. Every run of
# dpd5 and of C goes on its own mutant, and reset_held must fail on both.
DPD5_MUTANT = $(DPD5_DIR)/bench_mutant
DPD5_MUTANT_PATCH = tests/mutants/rsp_valid_reset.patch
DPD5_HELD_RUN = +test=reset_held

# $(1) folder, $(2) tree, $(3) design.json that lists the runs
define mutant_folder
rm -rf $(1)
mkdir -p $(1)
cp -r $(2)/rtl $(1)/rtl
patch -s -d $(1) -p1 < $(DPD5_MUTANT_PATCH)
for folder in model tb tools; do ln -sfn $(CURDIR)/$$folder $(1)/$$folder; done
cp $(3) $(1)/design.json
endef

$(DPD5_MUTANT)/dpd5/rtl/dpd.f: $(DPD5_MUTANT_PATCH) $(DPD5_DIR)/design.json
	$(call mutant_folder,$(DPD5_MUTANT)/dpd5,$(DPD5_TREE),$(DPD5_BENCH)/design.json)

$(DPD5_MUTANT)/c/rtl/dpd.f: $(DPD5_MUTANT_PATCH) $(ECO_C_DIR)/design.json
	$(call mutant_folder,$(DPD5_MUTANT)/c,$(ECO_C_TREE),$(ECO_C_TREE)/design.json)

dpd5-sim-mutant: $(DPD5_MUTANT)/dpd5/rtl/dpd.f $(DPD5_MUTANT)/c/rtl/dpd.f
	rm -rf $(DPD5_MUTANT)/dpd5/sim $(DPD5_MUTANT)/c/sim
	$(DPD5_SIM_MAKE) -C $(DPD5_MUTANT)/dpd5 SIM_BUILD=$(CURDIR)/$(DPD5_MUTANT)/dpd5/sim \
	    SIM_KIT='$(SIM_KIT) +define+DPD5' sim-verilator
	$(DPD5_SIM_MAKE) -C $(DPD5_MUTANT)/c SIM_BUILD=$(CURDIR)/$(DPD5_MUTANT)/c/sim \
	    SIM_KIT='$(SIM_KIT) +define+DPD_REVISION_C' sim-verilator
	@for design in dpd5 c; do \
	  results=$(DPD5_MUTANT)/$$design/sim/results.txt; \
	  echo "$$design: $$(grep -c '^FAIL' $$results || true) of $$(grep -c '' $$results) runs fail on the mutant:" \
	      $$(grep '^FAIL' $$results | cut -d' ' -f3); \
	  grep -q "^FAIL verilator $$(echo '$(DPD5_HELD_RUN)' | tr -d '+')," $$results \
	    || { echo "MUTANT SURVIVED $(DPD5_HELD_RUN) on $$design"; exit 1; }; \
	done
	@grep -h "rst_n did not clear at once" $(DPD5_MUTANT)/*/sim/logs/*reset_held*.log | sed -n 1,2p
