# GLITCH POWER
# Each level's workload runs twice on its routed netlist, with the typical
# delays and at zero delay, from the same initial values. Both activities are
# priced by one static power session, and their difference is the level's
# glitch excess. The variables of flow/timed.mk are read at run time, since
# that file is included after this one.
GLITCH_DIR ?= build/timed
GLITCH_LEVELS = dpd_d dpd dpd_b dpd_c dpd_135 dpd5 dpd_e dpd_d1 dpd5_1 dpd_e1 dpd_135_1
GLITCH_JUDGED = dpd_d dpd_e dpd_d1 dpd_e1
GLITCH_GOAL_MW ?= 62.9
GLITCH_TIE_PERCENT ?= 2
GLITCH_CORNER = typ_1p20V_25C
GLITCH_SCOPE = dpd_tb.dut.u_net
GLITCH_CPUS ?= $(call cpu_range,9,3)
GLITCH_PIN = taskset -c $(GLITCH_CPUS)
GLITCH_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GLITCH_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GLITCH_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(GLITCH_CORNER).lib

# SIMULATOR
# Registers and SRAM arrays start at 0 in both runs; the probe module prints
# each array's unknown bits and digest at the start and at the end. The
# shell is the timed runs' own (project) by default; GLITCH_SHELL=own gives
# the plain shell of transport delays of scripts/glitch_shell.py instead.
GLITCH_SHELL ?= project
glitch_netlist_project = $(1)/shell/net.v
glitch_netlist_own = $(1)/net.v
glitch_shell_project = $(1)/shell/shell_$(GLITCH_CORNER).sv
glitch_shell_own = $(1)/shell.sv
glitch_shell_args_project = +reset_to_output_ns=$(TIMED_RESET_TO_OUTPUT_NS) +timed_trace=$(1)/$(2).trace.txt
glitch_shell_args_own =
glitch_poppy = $(GLITCH_PIN) poppy sim --threads 1 --x-initial 0 \
	$(addprefix -D,$(timed_define_$(1))) +incdir+model +incdir+tb --top dpd_tb --top glitch_memory_probe \
	model/dpd_model_pkg.sv \
	$(GLITCH_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(GLITCH_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(GLITCH_KIT_SRAM)/$(call timed_capture_master,$(1)).v \
	$(GLITCH_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(GLITCH_KIT_CELLS)/sg13g2_stdcell.v -v $(GLITCH_KIT_CELLS)/sg13g2_udp.v \
	$(call glitch_netlist_$(GLITCH_SHELL),$(2)) $(call glitch_shell_$(GLITCH_SHELL),$(2)) $(2)/probe.sv tb/dpd_tb.sv \
	+test=workload +seed=1 +period_ns=$(call timed_period,$(1)) $(call glitch_shell_args_$(GLITCH_SHELL),$(2),$(3)) \
	--activity $(2)/$(3).nets.saif --activity-scope $(GLITCH_SCOPE)
glitch_delays_timed = -sdf typ:$(GLITCH_SCOPE)=$(GLITCH_DIR)/$(1)/sdf/$(GLITCH_CORNER).sdf -tchk_report $(2)/timed.checks.tsv
glitch_delays_zero = -nospecify

# STATIC POWER
# The place-and-route tool's power analysis prices flops' clock pins at about
# half of sign-off's figure and misses the tie by 14 % on D
# (glitch-tie-laypnr-dpd_d), so OpenROAD, the engine of sign-off's own power
# session, prices every activity.
GLITCH_PRICE_TOOL ?= openroad
glitch_price_openroad = openroad -no_init -no_splash -threads 1 -exit
glitch_price_laypnr = laypnr -no_init -no_splash -exit
glitch_price = LIBERTY="$(GLITCH_STDCELL_LIB) $(wildcard $(timed_signoff_$(1))/power/macro*.lib)" \
	MACRO_LEFS="$(call timed_macro_lefs,$(1))" DEF=$(timed_def_$(1)) \
	SPEF=$(timed_signoff_$(1))/parasitics/$(GLITCH_CORNER).spef PORTS=$(timed_signoff_$(1))/power/ports.sdc \
	ACTIVITY=$(3) SAIF=$(4) SAIF_SCOPE=$(subst .,/,$(GLITCH_SCOPE)) OUT=$(2) \
	$(GLITCH_PIN) $(glitch_price_$(or $(5),$(GLITCH_PRICE_TOOL))) flow/glitch_power.tcl

# NETLIST AND SHELL
# The netlist module takes a name of its own, and the shell that holds it
# takes the level's top name, so the delay file's scope matches. Inputs take
# the minimum budget of the typical corner, outputs the maximum.
define glitch_prepare_project
	python3 scripts/timed_shell.py --netlist $(timed_signoff_$(1))/layout/final.v --top $(call timed_top,$(1)) \
	    --constraints $(call timed_constraints,$(1))/dpd_func.sdc \
	    --arrivals $(GLITCH_DIR)/$(1)/sdf/arrivals_func_$(GLITCH_CORNER).txt --budget min \
	    --sdf $(GLITCH_DIR)/$(1)/sdf/$(GLITCH_CORNER).sdf --sdf-mtm typ --corner $(GLITCH_CORNER) \
	    --define "$(timed_define_$(1))" --capture-master $(call timed_capture_master,$(1)) --kit $(PDK_ROOT) --out $(2)/shell
	python3 scripts/glitch_shell.py --netlist $(2)/shell/net.v --top $(call timed_top,$(1)) --probe $(2)/probe.sv
endef

define glitch_prepare_own
	sed -e 's/^module $(call timed_top,$(1)) (/module $(call timed_top,$(1))_net (/' \
	    -e '/^ sg13g2_\(fill\|decap\)_[0-9]* /,/;/d' $(timed_signoff_$(1))/layout/final.v > $(2)/net.v
	python3 scripts/glitch_shell.py --netlist $(2)/net.v --top $(call timed_top,$(1)) --probe $(2)/probe.sv \
	    --arrivals $(GLITCH_DIR)/$(1)/sdf/arrivals_func_$(GLITCH_CORNER).txt --shell $(2)/shell.sv
endef

# ONE LEVEL
# Outputs are kept once made; glitch-clean-LEVEL starts a level afresh. A run
# that does not pass the bench leaves no activity behind.
define glitch_rules
.SECONDARY: $(addprefix $(GLITCH_DIR)/$(1)/glitch/,zero.nets.saif timed.nets.saif zero.pins.saif timed.pins.saif)

$(GLITCH_DIR)/$(1)/glitch/probe.sv:
	mkdir -p $$(@D)
	$$(call glitch_prepare_$(GLITCH_SHELL),$(1),$$(@D))

$(addprefix $(GLITCH_DIR)/$(1)/glitch/,zero.nets.saif timed.nets.saif): $(GLITCH_DIR)/$(1)/glitch/%.nets.saif: \
		$(GLITCH_DIR)/$(1)/glitch/probe.sv
	( time $$(call glitch_poppy,$(1),$$(@D),$$*) $$(call glitch_delays_$$*,$(1),$$(@D)) ) > $$(@D)/$$*.log 2>&1 || true
	@grep -qx 'BENCH PASS' $$(@D)/$$*.log || { rm -f $$@; echo "the $$* run of $(1) did not pass, see $$(@D)/$$*.log"; exit 1; }
	@[ $(GLITCH_SHELL) = own ] || grep -q '^SHELL CHECKS 0 failure' $$(@D)/$$*.log || \
	    { rm -f $$@; echo "the $$* run of $(1) failed the shell's checks, see $$(@D)/$$*.log"; exit 1; }
	@[ -s $$@ ] || { echo "the $$* run of $(1) wrote no activity"; exit 1; }

$(addprefix $(GLITCH_DIR)/$(1)/glitch/,zero.pins.saif timed.pins.saif): $(GLITCH_DIR)/$(1)/glitch/%.pins.saif: \
		$(GLITCH_DIR)/$(1)/glitch/%.nets.saif
	python3 scripts/glitch_saif.py --netlist $$(call glitch_netlist_$(GLITCH_SHELL),$$(@D)) --saif $$< --scope $(GLITCH_SCOPE) \
	    --out $$@ > $$(@D)/$$*.pins.log

$(GLITCH_DIR)/$(1)/glitch/tie.instances.tsv:
	@mkdir -p $$(@D)
	$$(call glitch_price,$(1),$$(@D)/tie,$$(timed_signoff_$(1))/activity/activity.tcl,) > $$(@D)/tie.log 2>&1
	@grep -q '^PINS ' $$(@D)/tie.log || { rm -f $$@; echo "the tie session of $(1) failed, see $$(@D)/tie.log"; exit 1; }

$(addprefix $(GLITCH_DIR)/$(1)/glitch/,zero.instances.tsv timed.instances.tsv): $(GLITCH_DIR)/$(1)/glitch/%.instances.tsv: \
		$(GLITCH_DIR)/$(1)/glitch/%.pins.saif
	$$(call glitch_price,$(1),$$(@D)/$$*,,$$<) > $$(@D)/$$*.price.log 2>&1
	@grep -q '^PINS ' $$(@D)/$$*.price.log || { rm -f $$@; echo "pricing the $$* run of $(1) failed"; exit 1; }

.PHONY: glitch-$(1) glitch-tie-$(1) glitch-tie-laypnr-$(1) glitch-clean-$(1)
glitch-$(1):
	$(MAKE) --no-print-directory -j3 $(addprefix $(GLITCH_DIR)/$(1)/glitch/,tie.instances.tsv zero.instances.tsv timed.instances.tsv)
	python3 scripts/glitch_excess.py --level $(1) --signoff $$(timed_signoff_$(1)) --folder $(GLITCH_DIR)/$(1)/glitch \
	    --liberty $(GLITCH_STDCELL_LIB) --tie-percent $(GLITCH_TIE_PERCENT) --shell $(GLITCH_SHELL) \
	    $(if $(filter $(1),$(GLITCH_JUDGED)),--goal-mw $(GLITCH_GOAL_MW))

glitch-tie-$(1): $(GLITCH_DIR)/$(1)/glitch/tie.instances.tsv
	python3 scripts/glitch_excess.py --level $(1) --signoff $$(timed_signoff_$(1)) --folder $(GLITCH_DIR)/$(1)/glitch \
	    --tie-percent $(GLITCH_TIE_PERCENT) --tie-only

glitch-tie-laypnr-$(1):
	@mkdir -p $(GLITCH_DIR)/$(1)/glitch/pnr_tie
	$$(call glitch_price,$(1),$(GLITCH_DIR)/$(1)/glitch/pnr_tie/tie,$$(timed_signoff_$(1))/activity/activity.tcl,,laypnr) \
	    > $(GLITCH_DIR)/$(1)/glitch/pnr_tie/tie.log 2>&1
	python3 scripts/glitch_excess.py --level $(1) --signoff $$(timed_signoff_$(1)) --folder $(GLITCH_DIR)/$(1)/glitch/pnr_tie \
	    --tie-percent $(GLITCH_TIE_PERCENT) --tie-only

glitch-clean-$(1):
	rm -rf $(GLITCH_DIR)/$(1)/glitch
endef
$(foreach level,$(GLITCH_LEVELS),$(eval $(call glitch_rules,$(level))))

# PULSE RULE
# A buffer and an XOR of 0.2 ns given narrower and wider pulses, with the
# plain delay file and with zero pulse limits in three SDF forms.
GLITCH_PULSE_DIR = $(GLITCH_DIR)/dpd_d/glitch/pulse
GLITCH_PULSE_CASES = plain pathpulse pathpulsepercent pathpulse_global
.PHONY: glitch-pulse
glitch-pulse:
	python3 scripts/glitch_pulse.py --folder $(GLITCH_PULSE_DIR)
	for case in $(GLITCH_PULSE_CASES); do \
	    $(GLITCH_PIN) poppy sim --threads 1 --top pulse_tb -v $(GLITCH_KIT_CELLS)/sg13g2_stdcell.v -v $(GLITCH_KIT_CELLS)/sg13g2_udp.v \
	        $(GLITCH_PULSE_DIR)/pulse_tb.sv -sdf typ:pulse_tb=$(GLITCH_PULSE_DIR)/$$case.sdf > $(GLITCH_PULSE_DIR)/$$case.log 2>&1; \
	    grep -q '^PULSE DONE' $(GLITCH_PULSE_DIR)/$$case.log || { echo "glitch-pulse: the $$case case did not run"; exit 1; }; \
	    echo "$$case:"; grep '^PULSE width' $(GLITCH_PULSE_DIR)/$$case.log; \
	done

# THE CHECK
# Every level's figures go to one table, and the levels of GLITCH_JUDGED are
# judged against the goal there. A level that fails before its figures are
# written leaves none, and the table then fails on the missing file, so the
# levels' own failures may be passed over here. glitch-check-low gives a goal
# below D's figure and must fail.
GLITCH_TABLE ?= $(GLITCH_DIR)/glitch_summary.tsv
.PHONY: glitch-check glitch-table glitch-check-low
glitch-check:
	-$(MAKE) --no-print-directory -k $(addprefix glitch-,$(GLITCH_LEVELS))
	$(MAKE) --no-print-directory glitch-table

glitch-table:
	python3 scripts/glitch_excess.py --table $(GLITCH_TABLE) --goal-mw $(GLITCH_GOAL_MW) \
	    --judged $(GLITCH_JUDGED) --figures $(foreach level,$(GLITCH_LEVELS),$(GLITCH_DIR)/$(level)/glitch/figures.json)

glitch-check-low:
	! $(MAKE) --no-print-directory glitch-table GLITCH_GOAL_MW=60.0 GLITCH_TABLE=$(GLITCH_DIR)/dpd_d/glitch/glitch_summary_low.tsv
	@echo "glitch-check-low: the check failed on a goal of 60.0 mW, as it must"
