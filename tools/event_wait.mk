# FOUR-STATE EVENT WAITS
# Rule templates for the reference runs of flow/event_wait.mk, which
# instantiates them after its own variables are set. Poppy compiles at every
# run, so each run takes its sources afresh.
EVENT_WAIT_POPPY = $(EVENT_WAIT_PIN) poppy sim --threads 1

# $(1) configuration
event_wait_four_state_plain = $(EVENT_WAIT_POPPY) $(call event_wait_defines,$(1)) --top dpd_tb \
	$(call event_wait_sources,$(1)) $(EVENT_WAIT_BENCH) $(EVENT_WAIT_SRC)/observer.sv
event_wait_four_state_copy = $(EVENT_WAIT_POPPY) $(call event_wait_defines,$(1)) -DEVENT_WAIT_COPY -I$(EVENT_WAIT_SRC) \
	--top dpd_tb $(call event_wait_sources,$(1)) $(EVENT_WAIT_COPY) $(EVENT_WAIT_SRC)/observer.sv

# $(1) log of the minimal module
define event_wait_four_state_min
$(1): $(EVENT_WAIT_SRC)/event_wait_min.sv
	@mkdir -p $$(@D)
	$(EVENT_WAIT_POPPY) --top event_wait_min $$< > $$@ 2>&1
endef

# $(1) configuration, $(2) variant
define event_wait_four_state_runs
$(EVENT_WAIT_DIR)/$(1)/four-state-$(2)/logs.done: $(EVENT_WAIT_BENCH) $(EVENT_WAIT_COPY) $(EVENT_WAIT_SRC)/observer.sv $(EVENT_WAIT_DIR)/$(1)/runs.txt
	@$$(call event_wait_tree,$(1))
	$$(call event_wait_runs,$(EVENT_WAIT_DIR)/$(1)/four-state-$(2)/logs,$(EVENT_WAIT_DIR)/$(1)/runs.txt,$$(call event_wait_four_state_$(2),$(1)))
endef
