# EVENT WAITS
# Whether a wait on a named event of the bench ends on a trigger from before
# its start, in Verilator and in the four-state simulator (tools/event_wait.mk).
# A minimal module shows the behaviour, and the locked bench runs twice on
# every configuration: unchanged with an observer bound into it, and as a
# generated copy whose waits count the triggers they see.
EVENT_WAIT_DIR ?= build/event_wait
EVENT_WAIT_CPUS ?= 0-3
EVENT_WAIT_PIN = taskset -c $(EVENT_WAIT_CPUS)
EVENT_WAIT_SRC = tb/event_wait
EVENT_WAIT_CONFIGS = a0 c dpd5
EVENT_WAIT_PERIOD_NS ?= $(SIM_PERIOD_NS)

# The bench under study. event-wait-before puts the committed one here.
EVENT_WAIT_BENCH ?= tb/dpd_tb.sv
EVENT_WAIT_BASE ?= HEAD

.PHONY: event-wait event-wait-verilator event-wait-four-state event-wait-counted event-wait-bad event-wait-clean \
	event-wait-before

# MINIMAL MODULE
EVENT_WAIT_MIN = $(EVENT_WAIT_DIR)/min

$(EVENT_WAIT_MIN)/verilator/Vevent_wait_min: $(EVENT_WAIT_SRC)/event_wait_min.sv
	@mkdir -p $(@D)
	$(EVENT_WAIT_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module event_wait_min \
	    -Mdir $(@D) -j 4 $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(EVENT_WAIT_MIN)/verilator.log: $(EVENT_WAIT_MIN)/verilator/Vevent_wait_min
	$(EVENT_WAIT_PIN) $< > $@ 2>&1

# BENCH COPY
# Every cycles() call and the sweep's waits on monitor_done and fb_edge_done
# go through tasks of wait_log.svh that count the triggers each wait sees.
# The edits keep every line in place, so lines in the logs are the bench's.
# Each edit must land, or the copy is not what the notes describe.
# A bench that waits on its edge counters has no monitor_done, so the log is
# included on the line of cycles() instead, and its fb_edges() calls go
# through fb_edges_at() as cycles() calls do (EVENT_WAIT_OWN).
EVENT_WAIT_COPY = $(EVENT_WAIT_DIR)/copy/dpd_tb.sv
EVENT_WAIT_OWN := $(shell grep -qs '^ *task fb_edges\>' $(EVENT_WAIT_BENCH) && echo 1)

ifeq ($(EVENT_WAIT_OWN),1)
EVENT_WAIT_COPY_EDITS = -e 's/^\( *\)\(task cycles(int count);\)$$/\1`include "wait_log.svh" \2/' \
	-e '/task fb_edges(/!s/\bfb_edges(/fb_edges_at(`__LINE__, /g'
EVENT_WAIT_EVENT_WAITS = 0 0
EVENT_WAIT_FB_TASKS = 1
EVENT_WAIT_COPY_DEFINES = -DEVENT_WAIT_OWN
else
EVENT_WAIT_COPY_EDITS = -e 's/^\( *event monitor_done;\)$$/\1 `include "wait_log.svh"/' \
	-e 's/^\( *\)@(monitor_done);/\1monitor_done_at(`__LINE__);/' \
	-e 's/^\( *\)@(fb_edge_done);/\1fb_edge_done_at(`__LINE__);/'
EVENT_WAIT_EVENT_WAITS = 1 2
EVENT_WAIT_FB_TASKS = 0
EVENT_WAIT_COPY_DEFINES =
endif

$(EVENT_WAIT_COPY): $(EVENT_WAIT_BENCH) $(EVENT_WAIT_SRC)/wait_log.svh
	@mkdir -p $(@D)
	sed $(EVENT_WAIT_COPY_EDITS) -e '/task cycles(/!s/\bcycles(/cycles_at(`__LINE__, /g' $< > $@.new
	test $$(wc -l < $@.new) -eq $$(wc -l < $<)
	test $$(grep -c 'include "wait_log.svh"' $@.new) -eq 1
	test $$(grep -c 'monitor_done_at(`__LINE__)' $@.new) -eq $(word 1,$(EVENT_WAIT_EVENT_WAITS))
	test $$(grep -c 'fb_edge_done_at(`__LINE__)' $@.new) -eq $(word 2,$(EVENT_WAIT_EVENT_WAITS))
	test $$(grep -c '\bfb_edges(' $@.new) -eq $(EVENT_WAIT_FB_TASKS)
	test $$(grep -c '\bcycles(' $@.new) -eq 1
	test $$(grep -c 'cycles_at(`__LINE__' $<) -eq 0
	mv $@.new $@

# CONFIGURATIONS
# A0 on rtl/, C and dpd5 on their patched trees. The trees are not rebuilt
# here, to leave the other stages' folders alone, so a missing tree stops
# the build.
EVENT_WAIT_TREE_a0 = .
EVENT_WAIT_TREE_c = $(ECO_C_TREE)
EVENT_WAIT_TREE_dpd5 = $(DPD5_TREE)
EVENT_WAIT_DEFINES_a0 =
EVENT_WAIT_DEFINES_c = -DDPD_REVISION_C
EVENT_WAIT_DEFINES_dpd5 = -DDPD5

# $(1) configuration
event_wait_sources = model/dpd_model_pkg.sv $(addprefix $(EVENT_WAIT_TREE_$(1))/,$(shell cat $(EVENT_WAIT_TREE_$(1))/rtl/dpd.f)) $(SIM_KIT)
event_wait_defines = -DFUNCTIONAL -DBENCH_INTERNAL_CHECKS $(EVENT_WAIT_DEFINES_$(1)) $(EVENT_WAIT_COPY_DEFINES)
event_wait_tree = test -f $(EVENT_WAIT_TREE_$(1))/rtl/dpd.f || { echo "$(EVENT_WAIT_TREE_$(1))/rtl/dpd.f is missing"; exit 1; }

# RUN LISTS
# The plusargs of design.json for A0, with C's list after them for C, and
# dpd5's own list.
$(EVENT_WAIT_DIR)/a0/runs.txt: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' > $@

$(EVENT_WAIT_DIR)/c/runs.txt: design.json tb/revision_c_runs.txt
	@mkdir -p $(@D)
	python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' > $@
	grep -v '^ *$$' tb/revision_c_runs.txt >> $@

$(EVENT_WAIT_DIR)/dpd5/runs.txt: tb/dpd5_runs.txt
	@mkdir -p $(@D)
	grep -v '^ *$$' $< > $@

# VERILATOR BUILDS
# plain: the locked bench with the observer; copy: the counting copy.
$(EVENT_WAIT_DIR)/%/verilator-plain/Vdpd_tb: $(EVENT_WAIT_BENCH) $(EVENT_WAIT_SRC)/observer.sv
	@$(call event_wait_tree,$*)
	@mkdir -p $(@D)
	$(EVENT_WAIT_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $(call event_wait_defines,$*) \
	    --top-module dpd_tb -Mdir $(@D) -j 4 $(call event_wait_sources,$*) $(EVENT_WAIT_BENCH) $(EVENT_WAIT_SRC)/observer.sv \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(EVENT_WAIT_DIR)/%/verilator-copy/Vdpd_tb: $(EVENT_WAIT_COPY) $(EVENT_WAIT_SRC)/observer.sv
	@$(call event_wait_tree,$*)
	@mkdir -p $(@D)
	$(EVENT_WAIT_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $(call event_wait_defines,$*) \
	    -DEVENT_WAIT_COPY -I$(EVENT_WAIT_SRC) --top-module dpd_tb -Mdir $(@D) -j 4 $(call event_wait_sources,$*) \
	    $(EVENT_WAIT_COPY) $(EVENT_WAIT_SRC)/observer.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# RUNS
# One log a run, named after its plusargs. A run that exits non-zero still
# leaves its log, which the summary judges.
# $(1) log folder, $(2) runs file, $(3) command before the plusargs
define event_wait_runs
rm -rf $(1)
mkdir -p $(1)
while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
  $(3) $$args +period_ns=$(EVENT_WAIT_PERIOD_NS) > $(1)/$$name.log 2>&1 || true; \
done < $(2)
touch $(1).done
endef

# $(1) configuration, $(2) variant
define event_wait_verilator_runs
$(EVENT_WAIT_DIR)/$(1)/verilator-$(2)/logs.done: $(EVENT_WAIT_DIR)/$(1)/verilator-$(2)/Vdpd_tb $(EVENT_WAIT_DIR)/$(1)/runs.txt
	$$(call event_wait_runs,$(EVENT_WAIT_DIR)/$(1)/verilator-$(2)/logs,$(EVENT_WAIT_DIR)/$(1)/runs.txt,$(EVENT_WAIT_PIN) $$< +verilator+quiet)
EVENT_WAIT_VERILATOR_LOGS += $(EVENT_WAIT_DIR)/$(1)/verilator-$(2)/logs.done
endef

EVENT_WAIT_VERILATOR_LOGS =
$(foreach config,$(EVENT_WAIT_CONFIGS),$(foreach variant,plain copy,$(eval $(call event_wait_verilator_runs,$(config),$(variant)))))

event-wait-verilator: $(EVENT_WAIT_MIN)/verilator.log $(EVENT_WAIT_VERILATOR_LOGS)

# FOUR-STATE RUNS
# The rules come from tools/event_wait.mk, with the same logs as above.
EVENT_WAIT_FOUR_STATE_LOGS = $(foreach config,$(EVENT_WAIT_CONFIGS),$(foreach variant,plain copy,$(EVENT_WAIT_DIR)/$(config)/four-state-$(variant)/logs.done))
$(eval $(call event_wait_four_state_min,$(EVENT_WAIT_MIN)/four-state.log))
$(foreach config,$(EVENT_WAIT_CONFIGS),$(foreach variant,plain copy,$(eval $(call event_wait_four_state_runs,$(config),$(variant)))))

event-wait-four-state: $(EVENT_WAIT_MIN)/four-state.log $(EVENT_WAIT_FOUR_STATE_LOGS)

# CANDIDATE REPAIR
# A0's copy with every counted wait following the counters instead of the
# events, in Verilator: no wait may come out short, and the sweep's fb_rst_n
# steps must fall within 0.3 ns before a clk edge.
EVENT_WAIT_COUNTED = $(EVENT_WAIT_DIR)/a0/verilator-counted

$(EVENT_WAIT_COUNTED)/Vdpd_tb: $(EVENT_WAIT_COPY) $(EVENT_WAIT_SRC)/observer.sv
	@mkdir -p $(@D)
	$(EVENT_WAIT_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $(call event_wait_defines,a0) \
	    -DEVENT_WAIT_COPY -DEVENT_WAIT_COUNTED -I$(EVENT_WAIT_SRC) --top-module dpd_tb -Mdir $(@D) -j 4 \
	    $(call event_wait_sources,a0) $(EVENT_WAIT_COPY) $(EVENT_WAIT_SRC)/observer.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

event-wait-counted: $(EVENT_WAIT_COUNTED)/Vdpd_tb $(EVENT_WAIT_DIR)/a0/runs.txt
	$(call event_wait_runs,$(EVENT_WAIT_COUNTED)/logs,$(EVENT_WAIT_DIR)/a0/runs.txt,$(EVENT_WAIT_PIN) $< +verilator+quiet)
	@for log in $(EVENT_WAIT_COUNTED)/logs/*.log; do \
	  grep -q '^BENCH PASS$$' $$log && grep -q '^EVENT_WAIT_LINE' $$log || { echo "FAIL $$log"; exit 1; }; \
	  short=$$(awk -F'short=' '/^EVENT_WAIT_LINE/ { split($$2, field, " "); sum += field[1] } END { print sum + 0 }' $$log); \
	  echo "counted a0 $$(basename $$log .log): PASS, $$short waits short"; \
	  test "$$short" -eq 0; \
	done
	@near=$$(grep '^EVENT_WAIT_RESET signal=fb_rst_n' $(EVENT_WAIT_COUNTED)/logs/test=reset_sweep,*.log | tail -n +2 \
	    | awk -F'before_clk_ns=' '$$2 <= 0.3' | wc -l); \
	echo "counted a0 reset_sweep: $$near of 10 sweep fb_rst_n falls within 0.3 ns before clk"; test $$near -eq 10

# COMMITTED BENCH
# The whole study again on the bench of EVENT_WAIT_BASE, in a folder of its
# own, for the figures before a change of the bench.
EVENT_WAIT_BEFORE = $(EVENT_WAIT_DIR)/before

event-wait-before:
	@mkdir -p $(EVENT_WAIT_BEFORE)
	git show $(EVENT_WAIT_BASE):tb/dpd_tb.sv > $(EVENT_WAIT_BEFORE)/dpd_tb.sv.new
	if cmp -s $(EVENT_WAIT_BEFORE)/dpd_tb.sv.new $(EVENT_WAIT_BEFORE)/dpd_tb.sv; then rm $(EVENT_WAIT_BEFORE)/dpd_tb.sv.new; \
	else mv $(EVENT_WAIT_BEFORE)/dpd_tb.sv.new $(EVENT_WAIT_BEFORE)/dpd_tb.sv; fi
	$(MAKE) --no-print-directory event-wait EVENT_WAIT_DIR=$(EVENT_WAIT_BEFORE) EVENT_WAIT_BENCH=$(EVENT_WAIT_BEFORE)/dpd_tb.sv

# SUMMARY
# One line a case of the minimal module and a run of the bench. The check
# fails on a log it cannot read, a run that is missing, a minimal case that
# departs from tb/event_wait/expected.txt, a short wait in the four-state
# simulator, or a copy whose run differs from the unchanged bench's.
EVENT_WAIT_SUMMARY = python3 $(EVENT_WAIT_SRC)/summary.py --dir $(EVENT_WAIT_DIR) --configs "$(EVENT_WAIT_CONFIGS)"

event-wait: event-wait-verilator event-wait-four-state
	$(EVENT_WAIT_SUMMARY) --expected $(EVENT_WAIT_SRC)/expected.txt | tee $(EVENT_WAIT_DIR)/summary.txt

# The same check on a wrong expectation and on a log cut short. Each must
# fail, while the copied logs pass before the cut.
EVENT_WAIT_BAD = $(EVENT_WAIT_DIR)/bad

event-wait-bad: event-wait
	rm -rf $(EVENT_WAIT_BAD)
	mkdir -p $(EVENT_WAIT_BAD)
	sed 's/^verilator class_fraction early$$/verilator class_fraction ieee/' $(EVENT_WAIT_SRC)/expected.txt > $(EVENT_WAIT_BAD)/expected.txt
	! cmp -s $(EVENT_WAIT_BAD)/expected.txt $(EVENT_WAIT_SRC)/expected.txt
	if $(EVENT_WAIT_SUMMARY) --expected $(EVENT_WAIT_BAD)/expected.txt > $(EVENT_WAIT_BAD)/expectation.txt 2>&1; then \
	  echo "the check passed a wrong expectation"; exit 1; fi
	grep -h '^FAIL' $(EVENT_WAIT_BAD)/expectation.txt
	for variant in verilator-plain verilator-copy four-state-plain four-state-copy; do \
	  mkdir -p $(EVENT_WAIT_BAD)/a0/$$variant; cp -r $(EVENT_WAIT_DIR)/a0/$$variant/logs $(EVENT_WAIT_BAD)/a0/$$variant/; \
	done
	cp $(EVENT_WAIT_DIR)/a0/runs.txt $(EVENT_WAIT_BAD)/a0/
	python3 $(EVENT_WAIT_SRC)/summary.py --dir $(EVENT_WAIT_BAD) --configs a0 --bench-only > $(EVENT_WAIT_BAD)/whole.txt
	log=$$(ls $(EVENT_WAIT_BAD)/a0/verilator-copy/logs/*reset_sweep*.log); \
	  grep -v '^EVENT_WAIT_RUN ' $$log > $$log.cut; mv $$log.cut $$log
	if python3 $(EVENT_WAIT_SRC)/summary.py --dir $(EVENT_WAIT_BAD) --configs a0 --bench-only > $(EVENT_WAIT_BAD)/cut.txt 2>&1; then \
	  echo "the check passed a log cut short"; exit 1; fi
	grep -h '^FAIL' $(EVENT_WAIT_BAD)/cut.txt
	@echo "event-wait-bad: the check failed on both bad inputs, as it must"

event-wait-clean:
	rm -rf $(EVENT_WAIT_DIR)
