# REVISION D1 LOCKSTEP
# D1's RTL takes D's place in the revision D lockstep against C's RTL, with
# the bench patched for D1's feedback rule. The patch goes on D's bench at
# build time, so D's and dpd_e's lockstep runs keep their own bench, and a
# change to it that the patch no longer fits stops the build.
DPD_D1_LOCKSTEP_DIR ?= build/dpd_d1_lockstep
DPD_D1_LOCKSTEP_RTL ?= $(DPD_D1_TREE)/rtl
DPD_D1_LOCKSTEP_TARGET ?= dpd-d1-rtl
DPD_D1_LOCKSTEP_PATCH = tb/dpd_d1/lockstep_tb.patch
DPD_D1_LOCKSTEP_TB = $(DPD_D1_LOCKSTEP_DIR)/lockstep_tb.sv
DPD_D1_LOCKSTEP_CPUS ?= $(call cpu_range,11,3)
DPD_D1_LOCKSTEP_JOBS ?= 3
DPD_D1_LOCKSTEP_RUNS = tb/dpd_d/runs.txt tb/dpd_d1/lockstep_runs.txt

$(DPD_D1_LOCKSTEP_TB): tb/dpd_d/lockstep_tb.sv $(DPD_D1_LOCKSTEP_PATCH)
	@mkdir -p $(@D)
	@cp tb/dpd_d/lockstep_tb.sv $@.new
	@patch -s $@.new < $(DPD_D1_LOCKSTEP_PATCH) || { rm -f $@.new; echo "$(DPD_D1_LOCKSTEP_PATCH) does not fit tb/dpd_d/lockstep_tb.sv"; exit 1; }
	@mv $@.new $@

DPD_D1_LOCKSTEP = $(MAKE) --no-print-directory LOCKSTEP_NAME=D1 LOCKSTEP_DIR=$(DPD_D1_LOCKSTEP_DIR) \
	DPD_D_RTL=$(DPD_D1_LOCKSTEP_RTL) LOCKSTEP_D_TARGET=$(DPD_D1_LOCKSTEP_TARGET) LOCKSTEP_TB=$(DPD_D1_LOCKSTEP_TB) \
	LOCKSTEP_CPUS=$(DPD_D1_LOCKSTEP_CPUS) LOCKSTEP_JOBS=$(DPD_D1_LOCKSTEP_JOBS) LOCKSTEP_THREADS=$(DPD_D1_LOCKSTEP_JOBS) \
	LOCKSTEP_RUNS='$(DPD_D1_LOCKSTEP_RUNS)' LOCKSTEP_PLANTED_PREFIX=tests/mutants/dpd_d1_lockstep_

# EXCUSED BUFFERS
# One line a run: the feedback buffers that the rule changed, the responses
# excused in them and the reads sent out of range because only D1 finished.
define dpd_d1_lockstep_excused
@for log in $(1)/logs/*.log; do [ -e $$log ] || continue; \
  count() { sed -n "s/^COUNT $$1 \([0-9]*\)$$/\1/p; s/^COVER $$1 \([0-9]*\) of .*/\1/p" $$log | head -n 1 | grep . || echo 0; }; \
  echo "$$(basename $$log .log): $$(count d1_changed_buffers) buffers changed ($$(count d1_done_over_aborted) DONE over ABORTED, $$(count d1_aborted_ahead) ABORTED ahead, $$(count d1_last_sample_differs) reads of a last sample), $$(count d1_excused_responses) responses excused, $$(count d1_reads_refused) reads refused"; \
done | tee $(1)/excused.txt
endef

.PHONY: dpd-d1-lockstep dpd-d1-lockstep-planted

dpd-d1-lockstep: $(DPD_D1_LOCKSTEP_TB)
	@mkdir -p $(DPD_D1_LOCKSTEP_DIR)/main
	@$(DPD_D1_LOCKSTEP) dpd-d-lockstep || touch $(DPD_D1_LOCKSTEP_DIR)/main/failed
	$(call dpd_d1_lockstep_excused,$(DPD_D1_LOCKSTEP_DIR)/main)
	@! test -e $(DPD_D1_LOCKSTEP_DIR)/main/failed || { rm $(DPD_D1_LOCKSTEP_DIR)/main/failed; exit 1; }

dpd-d1-lockstep-planted: $(DPD_D1_LOCKSTEP_TB)
	@$(DPD_D1_LOCKSTEP) dpd-d-lockstep-planted
