# REVISION D LOCKSTEP, FOUR-STATE RUNS
# Poppy compiles and runs in one call, so each line of the run list is one
# call. Its file lists hold absolute paths because it reads -f lists
# relative to the folder it runs in.
# $(1) folder with the lists that the lockstep's build writes
LOCKSTEP_POPPY = poppy sim -DFUNCTIONAL --threads 1 --top $(LOCKSTEP_TOP)

lockstep_four_state = $(call lockstep_runs,$(1),four-state,$(LOCKSTEP_POPPY) \
	-f $(1)/kit.f -f $(1)/d.f -f $(CURDIR)/$(LOCKSTEP_C_FILES) $(CURDIR)/$(LOCKSTEP_TB))
