# GLITCH TRIALS OF REVISION D
# A trial is D with a patch or settings of its own, laid out in a folder of
# its own. A trial has no sign-off run, so its delays come from the layout's
# own nominal extraction, and the released D is measured the same way as the
# baseline. Both runs of the workload are priced by the glitch method's static
# power session, with the ports and SRAM views of D's sign-off.
GLITCH_TRIAL_DIR = build/glitch_trial
GLITCH_TRIALS = a1 a2 a3
GLITCH_TRIAL_CPUS ?= 12-14
GLITCH_TRIAL_PIN = taskset -c $(GLITCH_TRIAL_CPUS)
GLITCH_TRIAL_GOAL_MW ?= 62.9
GLITCH_TRIAL_SCOPE = dpd_tb.dut.u_net
GLITCH_TRIAL_SIGNOFF = build/dpd_d/signoff
GLITCH_TRIAL_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
GLITCH_TRIAL_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GLITCH_TRIAL_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GLITCH_TRIAL_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GLITCH_TRIAL_TYPICAL = $(GLITCH_TRIAL_CELL_LIB) \
	$(GLITCH_TRIAL_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(GLITCH_TRIAL_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
GLITCH_TRIAL_SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
GLITCH_TRIAL_LEFS = $(GLITCH_TRIAL_SRAM_LEFS)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	$(GLITCH_TRIAL_SRAM_LEFS)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# TRIALS
# The layout of the baseline is D's release; each attempt is built by D's
# flow in its own folder, with three threads on the trial's cores.
glitch_trial_pnr_base = build/dpd_d/pnr
glitch_trial_patches_a1 = revision_d/trials/a1.patch
glitch_trial_patches_a2 =
glitch_trial_patches_a3 = revision_d/trials/a1.patch
glitch_trial_settings_a1 = flow/settings_d_trial.tcl
glitch_trial_settings_a2 = flow/settings_d_trial.tcl
glitch_trial_settings_a3 = flow/settings_d_trial.tcl
glitch_trial_synthesis_a2 = flow/settings_d_trial2.tcl
glitch_trial_synthesis_a3 = flow/settings_d_trial2.tcl flow/settings_d_trial3.tcl

# The tree comes from D's rules, and D's flow runs inside it with the
# trial's folders. The trial's synthesis constraints go to that inner run
# alone: on the outer command line they would reach A0's own synthesis as
# well, which D's layout rules read as a prerequisite. A trial's constraints
# are the project's, copied, with its own lines added to the function's
# file, since an SDC may only read files in its own folder.
define glitch_trial_layout_rules
glitch_trial_pnr_$(1) = $(GLITCH_TRIAL_DIR)/$(1)/pnr
glitch_trial_root_$(1) = $(CURDIR)/$(GLITCH_TRIAL_DIR)/$(1)
.PHONY: glitch-trial-layout-$(1)
glitch-trial-layout-$(1):
	$(MAKE) --no-print-directory dpd-d-rtl DPD_D_DIR=$(GLITCH_TRIAL_DIR)/$(1) \
	    DPD_D_PATCHES="eco/dpd_b.patch eco/dpd_c.patch revision_d/dpd_d.patch $(glitch_trial_patches_$(1))"
	$(if $(glitch_trial_synthesis_$(1)),rm -rf $(GLITCH_TRIAL_DIR)/$(1)/constraints && mkdir -p $(GLITCH_TRIAL_DIR)/$(1)/constraints \
	    && cp constraints/*.sdc $(GLITCH_TRIAL_DIR)/$(1)/constraints/ \
	    && cat $(glitch_trial_synthesis_$(1)) >> $(GLITCH_TRIAL_DIR)/$(1)/constraints/dpd_func.sdc)
	$(MAKE) --no-print-directory -C $(GLITCH_TRIAL_DIR)/$(1)/tree TOOL_CPUS=$(GLITCH_TRIAL_CPUS) PNR_CPUS=$(GLITCH_TRIAL_CPUS) \
	    SYNTH_DIR=$$(glitch_trial_root_$(1))/synth EQUIV_DIR=$$(glitch_trial_root_$(1))/equiv \
	    PNR_DIR=$$(glitch_trial_root_$(1))/pnr SYNTH_NETLIST=$$(glitch_trial_root_$(1))/synth/dpd.v \
	    GRADE_SETTINGS=$(glitch_trial_settings_$(1)) OUTLINE_DEF=$(CURDIR)/build/pnr/final.def \
	    $(if $(glitch_trial_synthesis_$(1)),SYNTH_SDC=$$(glitch_trial_root_$(1))/constraints/dpd_func.sdc) synth gds
	grep -E '^(setup|hold|area|limits|drc|antennas|fill|congestion)' $(GLITCH_TRIAL_DIR)/$(1)/pnr/*.log \
	    > $(GLITCH_TRIAL_DIR)/$(1)/layout.txt
endef
$(foreach trial,$(GLITCH_TRIALS),$(eval $(call glitch_trial_layout_rules,$(trial))))

# SIMULATOR
# As in the glitch method: registers and SRAM arrays start at 0, the bench
# runs the workload with C's define, and the timed run takes the typical
# delay file.
glitch_trial_poppy = $(GLITCH_TRIAL_PIN) poppy sim --threads 1 --x-initial 0 \
	-DDPD_REVISION_C +incdir+model +incdir+tb --top dpd_tb --top glitch_memory_probe \
	model/dpd_model_pkg.sv \
	$(GLITCH_TRIAL_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(GLITCH_TRIAL_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(GLITCH_TRIAL_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GLITCH_TRIAL_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(GLITCH_TRIAL_CELL_MODELS)/sg13g2_stdcell.v -v $(GLITCH_TRIAL_CELL_MODELS)/sg13g2_udp.v \
	$(1)/net.v $(1)/shell.sv $(1)/probe.sv tb/dpd_tb.sv \
	+test=workload +seed=1 +period_ns=8.695 \
	--activity $(1)/$(2).nets.saif --activity-scope $(GLITCH_TRIAL_SCOPE)
glitch_trial_delays_timed = -sdf typ:$(GLITCH_TRIAL_SCOPE)=$(1)/typ.sdf -tchk_report $(1)/timed.checks.tsv
glitch_trial_delays_zero = -nospecify

# STATIC POWER
glitch_trial_price = LIBERTY="$(GLITCH_TRIAL_CELL_LIB) $(wildcard $(GLITCH_TRIAL_SIGNOFF)/power/macro*.lib)" \
	MACRO_LEFS="$(GLITCH_TRIAL_LEFS)" DEF=$(1)/final.def SPEF=$(1)/final.spef \
	PORTS=$(GLITCH_TRIAL_SIGNOFF)/power/ports.sdc ACTIVITY=$(4) SAIF=$(5) SAIF_SCOPE=$(subst .,/,$(GLITCH_TRIAL_SCOPE)) \
	OUT=$(2)/$(3) $(GLITCH_TRIAL_PIN) openroad -no_init -no_splash -threads 1 -exit flow/glitch_power.tcl

# ONE TRIAL
# The figures script takes a folder laid out as a sign-off result: D's
# sign-off figures and SRAM views beside the trial's own netlist. Its tie is
# the baseline's, D's sign-off activity priced on D's layout with the nominal
# extraction, so a trial shows how far that pricing stands from sign-off's.
# Outputs are kept once made; glitch-trial-clean-TRIAL starts a trial afresh
# after a new layout.
define glitch_trial_rules
.SECONDARY: $(addprefix $(GLITCH_TRIAL_DIR)/$(1)/glitch/,typ.sdf shell.sv zero.nets.saif timed.nets.saif zero.pins.saif timed.pins.saif)

$(GLITCH_TRIAL_DIR)/$(1)/glitch/typ.sdf:
	@mkdir -p $$(@D)
	LIBERTY="$(GLITCH_TRIAL_TYPICAL)" MACRO_LEFS="$(GLITCH_TRIAL_LEFS)" DEF=$$(glitch_trial_pnr_$(1))/final.def \
	    SPEF=$$(glitch_trial_pnr_$(1))/final.spef SDC=constraints/dpd_func.sdc SDF=$$@.part \
	    ARRIVALS=$$(@D)/arrivals.txt RESET_PATHS=1 \
	    $(GLITCH_TRIAL_PIN) $$(PNR) -no_init -no_splash -exit flow/timed_sdf.tcl > $$(@D)/sdf.log 2>&1
	@grep -q '^clk ' $$(@D)/arrivals.txt || { echo "the typical delay session of $(1) wrote no arrivals"; exit 1; }
	mv $$@.part $$@

$(GLITCH_TRIAL_DIR)/$(1)/glitch/shell.sv: $(GLITCH_TRIAL_DIR)/$(1)/glitch/typ.sdf
	sed -e 's/^module dpd (/module dpd_net (/' -e '/^ sg13g2_\(fill\|decap\)_[0-9]* /,/;/d' \
	    $$(glitch_trial_pnr_$(1))/final.v > $$(@D)/net.v
	python3 scripts/glitch_shell.py --netlist $$(@D)/net.v --top dpd --arrivals $$(@D)/arrivals.txt \
	    --shell $$@ --probe $$(@D)/probe.sv

$(addprefix $(GLITCH_TRIAL_DIR)/$(1)/glitch/,zero.nets.saif timed.nets.saif): $(GLITCH_TRIAL_DIR)/$(1)/glitch/%.nets.saif: \
		$(GLITCH_TRIAL_DIR)/$(1)/glitch/shell.sv
	( time $$(call glitch_trial_poppy,$$(@D),$$*) $$(call glitch_trial_delays_$$*,$$(@D)) ) > $$(@D)/$$*.log 2>&1 || true
	@grep -qx 'BENCH PASS' $$(@D)/$$*.log || { rm -f $$@; echo "the $$* run of $(1) did not pass, see $$(@D)/$$*.log"; exit 1; }
	@[ -s $$@ ] || { echo "the $$* run of $(1) wrote no activity"; exit 1; }

$(addprefix $(GLITCH_TRIAL_DIR)/$(1)/glitch/,zero.pins.saif timed.pins.saif): $(GLITCH_TRIAL_DIR)/$(1)/glitch/%.pins.saif: \
		$(GLITCH_TRIAL_DIR)/$(1)/glitch/%.nets.saif
	python3 scripts/glitch_saif.py --netlist $$(@D)/net.v --saif $$< --scope $(GLITCH_TRIAL_SCOPE) --out $$@ > $$(@D)/$$*.pins.log

$(addprefix $(GLITCH_TRIAL_DIR)/$(1)/glitch/,zero.instances.tsv timed.instances.tsv): $(GLITCH_TRIAL_DIR)/$(1)/glitch/%.instances.tsv: \
		$(GLITCH_TRIAL_DIR)/$(1)/glitch/%.pins.saif
	$$(call glitch_trial_price,$$(glitch_trial_pnr_$(1)),$$(@D),$$*,,$$<) > $$(@D)/$$*.price.log 2>&1
	@grep -q '^PINS ' $$(@D)/$$*.price.log || { rm -f $$@; echo "pricing the $$* run of $(1) failed"; exit 1; }

$(GLITCH_TRIAL_DIR)/$(1)/glitch/signoff/report.json:
	rm -rf $$(@D) && mkdir -p $$(@D)/power $$(@D)/layout
	ln -s $(CURDIR)/$(GLITCH_TRIAL_SIGNOFF)/power/instances.tsv $(CURDIR)/$(GLITCH_TRIAL_SIGNOFF)/power/unannotated.txt \
	    $(CURDIR)/$(GLITCH_TRIAL_SIGNOFF)/power/macro*.lib $$(@D)/power/
	ln -s $(CURDIR)/$$(glitch_trial_pnr_$(1))/final.v $$(@D)/layout/final.v
	ln -s $(CURDIR)/$(GLITCH_TRIAL_SIGNOFF)/report.json $$@

.PHONY: glitch-trial-$(1) glitch-trial-clean-$(1)
glitch-trial-$(1): $(addprefix $(GLITCH_TRIAL_DIR)/$(1)/glitch/,tie.instances.tsv zero.instances.tsv timed.instances.tsv signoff/report.json)
	python3 scripts/glitch_excess.py --level dpd_d --signoff $(GLITCH_TRIAL_DIR)/$(1)/glitch/signoff \
	    --folder $(GLITCH_TRIAL_DIR)/$(1)/glitch --liberty $(GLITCH_TRIAL_CELL_LIB)

glitch-trial-clean-$(1):
	rm -rf $(GLITCH_TRIAL_DIR)/$(1)/glitch
endef
$(foreach trial,base $(GLITCH_TRIALS),$(eval $(call glitch_trial_rules,$(trial))))

# TIE
# D's sign-off activity priced on the released layout with the nominal
# extraction; each attempt shows the same tie.
$(GLITCH_TRIAL_DIR)/base/glitch/tie.instances.tsv:
	@mkdir -p $(@D)
	$(call glitch_trial_price,$(glitch_trial_pnr_base),$(@D),tie,$(GLITCH_TRIAL_SIGNOFF)/activity/activity.tcl,) > $(@D)/tie.log 2>&1
	@grep -q '^PINS ' $(@D)/tie.log || { rm -f $@; echo "the tie session failed, see $(@D)/tie.log"; exit 1; }

$(foreach trial,$(GLITCH_TRIALS),$(GLITCH_TRIAL_DIR)/$(trial)/glitch/tie.instances.tsv): \
		$(GLITCH_TRIAL_DIR)/%/glitch/tie.instances.tsv: $(GLITCH_TRIAL_DIR)/base/glitch/tie.instances.tsv
	@mkdir -p $(@D)
	cp $(GLITCH_TRIAL_DIR)/base/glitch/tie.log $(@D)/tie.log
	cp $< $@

# TABLE
# Each attempt's level power is estimated as D's sign-off figure plus its
# change of zero-delay price against the baseline plus its own excess. A
# figures file that is missing or incomplete fails the table.
define glitch_trial_table
import json, sys
goal, signoff_mw, base, out = float(sys.argv[1]), None, None, sys.argv[2]
rows = []
for path in sys.argv[3:]:
    figures = json.load(open(path))
    trial = path.split("/")[-3]
    if base is None:
        base, signoff_mw = figures, figures["signoff_power_mw"]
    level = signoff_mw + figures["zero_mw"] - base["zero_mw"] + figures["excess_mw"]
    groups = figures["excess_by_group_mw"]
    stage = figures["stage_ten"]
    rows.append([trial, f"{figures['zero_mw']:.4f}", f"{figures['timed_mw']:.4f}", f"{figures['excess_mw']:.4f}",
                 f"{figures['excess_mw'] - base['excess_mw']:+.4f}", f"{figures['zero_mw'] - base['zero_mw']:+.4f}",
                 f"{level:.4f}", "within" if level <= goal else "over", f"{groups['multipliers']:.4f}",
                 f"{stage['excess_mw']:.4f}", f"{groups['envelope']:.4f}", f"{groups['summer']:.4f}",
                 f"{groups['delay']:.4f}", f"{groups['clock tree']:.4f}", str(stage["zero_toggles"]), str(stage["timed_toggles"])])
headings = ["trial", "zero_mw", "timed_mw", "excess_mw", "excess_change_mw", "zero_change_mw", "level_mw", "goal",
            "excess_multipliers_mw", "excess_stage_ten_mw", "excess_envelope_mw", "excess_summer_mw", "excess_delay_mw",
            "excess_clock_tree_mw", "stage_ten_toggles_zero", "stage_ten_toggles_timed"]
with open(out, "w") as table:
    for row in [headings] + rows:
        table.write("\t".join(row) + "\n")
for row in rows:
    print(f"{row[0]:<5} zero {row[1]} timed {row[2]} excess {row[3]} ({row[4]}) level {row[6]} mW: {row[7]} {goal} mW")
endef
export glitch_trial_table

GLITCH_TRIAL_TABLE = $(GLITCH_TRIAL_DIR)/trials.tsv
.PHONY: glitch-trial-table
glitch-trial-table:
	python3 -c "$$glitch_trial_table" $(GLITCH_TRIAL_GOAL_MW) $(GLITCH_TRIAL_TABLE) \
	    $(foreach trial,base $(GLITCH_TRIALS),$(GLITCH_TRIAL_DIR)/$(trial)/glitch/figures.json)

# LAUNCH TIMES
# Clock arrivals at the gain registers and at the sample registers that feed
# the same products, at the typical corner on the trial's own extraction.
define glitch_trial_launch
source flow/settings.tcl
foreach library $$::env(LIBERTY) { read_liberty $$library }
read_lef $$platform/lef/sg13g2_tech.lef
read_lef $$platform/lef/sg13g2_stdcell.lef
foreach lef $$::env(MACRO_LEFS) { read_lef $$lef }
read_def $$::env(DEF)
read_spef $$::env(SPEF)
read_sdc constraints/dpd_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
foreach {label pattern} {gain {g_term*u_table.gain*} samples {u_delay.chain_*} cross {u_delay.cross_*}} {
    set values {}
    foreach pin [get_pins -quiet $$pattern/CLK] { lappend values [get_property $$pin arrival_max_rise] }
    if {![llength $$values]} { error "no $$label registers" }
    set values [lsort -real $$values]
    puts [format "launch %s %d registers, %.4f to %.4f ns" $$label [llength $$values] [lindex $$values 0] [lindex $$values end]]
}
endef

define glitch_trial_launch_rules
$(GLITCH_TRIAL_DIR)/$(1)/glitch/launch.txt:
	@mkdir -p $$(@D)
	$$(file >$$(@D)/launch.tcl,$$(glitch_trial_launch))
	LIBERTY="$(GLITCH_TRIAL_TYPICAL)" MACRO_LEFS="$(GLITCH_TRIAL_LEFS)" DEF=$$(glitch_trial_pnr_$(1))/final.def \
	    SPEF=$$(glitch_trial_pnr_$(1))/final.spef $(GLITCH_TRIAL_PIN) $$(PNR) -no_init -no_splash -exit $$(@D)/launch.tcl \
	    > $$(@D)/launch.log 2>&1
	grep '^launch ' $$(@D)/launch.log > $$@.part && [ $$$$(grep -c . $$@.part) -eq 3 ] && mv $$@.part $$@
endef
$(foreach trial,base $(GLITCH_TRIALS),$(eval $(call glitch_trial_launch_rules,$(trial))))

.PHONY: glitch-trial-launch
glitch-trial-launch: $(foreach trial,base $(GLITCH_TRIALS),$(GLITCH_TRIAL_DIR)/$(trial)/glitch/launch.txt)
	@for trial in base $(GLITCH_TRIALS); do sed "s/^/$$trial: /" $(GLITCH_TRIAL_DIR)/$$trial/glitch/launch.txt; done
