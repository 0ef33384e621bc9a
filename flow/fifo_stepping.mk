# FEEDBACK FIFO STEPPINGS
# dpd5_1, dpd_e1 and dpd_135_1 are metal-only steppings of dpd5, dpd_e and
# the 135 MHz grade. Each makes D1's change on its base's released routed
# database with flow/eco_fifo.tcl: the FIFO's storage words lose their reset,
# and each entry gate's enable is forced low by fb_rst_n at its pin. Its RTL
# is the base's with D1's patch, in a tree of its own.
FIFO_STEPPINGS = dpd5_1 dpd_e1 dpd_135_1
FIFO_PATCH = revision_d1/dpd_d1.patch
FIFO_STEPPING_THREADS ?= 4

# LEVELS
# Per stepping: base name, base folder, base tree, base routed database,
# settings, outline, constraints, make arguments of the base's tree, bench
# defines, simulator kit, clock period, run list, feed point reference and
# cores.
stepping_base_dpd5_1 = dpd5
stepping_dir_dpd5_1 = $(DPD5_DIR)
stepping_tree_dpd5_1 = $(DPD5_TREE)
stepping_pnr_dpd5_1 = $(DPD5_PNR)
stepping_settings_dpd5_1 = $(DPD5_SETTINGS)
stepping_outline_dpd5_1 =
stepping_sdc_dpd5_1 = $(FUNC_SDC)
stepping_args_dpd5_1 = DESIGN_TOP=dpd5 NUM_TERMS=$(DPD5_TERMS)
stepping_scan_args_dpd5_1 = DESIGN_TOP=dpd5
stepping_defines_dpd5_1 = DPD5 DPD_REVISION_D1
stepping_kit_dpd5_1 = $(SIM_KIT)
stepping_period_dpd5_1 = 8.695
stepping_runs_dpd5_1 = tb/dpd_d1/runs.txt
stepping_feeds_dpd5_1 = signoff/dpd5.toml
stepping_cpus_dpd5_1 ?= $(call cpu_range,0,5)

stepping_base_dpd_e1 = dpd_e
stepping_dir_dpd_e1 = $(DPD_E_DIR)
stepping_tree_dpd_e1 = $(DPD_E_TREE)
stepping_pnr_dpd_e1 = $(DPD_E_PNR)
stepping_settings_dpd_e1 = $(DPD_E_SETTINGS)
stepping_outline_dpd_e1 =
stepping_sdc_dpd_e1 = $(FUNC_SDC)
stepping_args_dpd_e1 = CAPTURE_MASTER=$(DPD_E_CAPTURE)
stepping_capture_dpd_e1 = $(DPD_E_CAPTURE)
stepping_scan_args_dpd_e1 = CAPTURE_MASTER=$(DPD_E_CAPTURE)
stepping_defines_dpd_e1 = DPD_REVISION_C DPD_REVISION_D1
stepping_kit_dpd_e1 = $(DPD_E_SIM_KIT)
stepping_period_dpd_e1 = 8.695
stepping_runs_dpd_e1 = tb/dpd_d1/runs.txt
stepping_feeds_dpd_e1 = signoff/dpd_e.toml
stepping_cpus_dpd_e1 ?= $(call cpu_range,5,5)

stepping_base_dpd_135_1 = dpd_135
stepping_dir_dpd_135_1 = $(G135_DIR)
stepping_tree_dpd_135_1 = $(ECO_B_TREE)
stepping_pnr_dpd_135_1 = $(G135_PNR)
stepping_settings_dpd_135_1 = $(G135_SETTINGS)
stepping_outline_dpd_135_1 = $(ECO_B_BASE)/final.def
stepping_sdc_dpd_135_1 = $(G135_SDC)
stepping_args_dpd_135_1 = SYNTH_SDC=$(G135_SDC) FUNC_SDC=$(G135_SDC)
stepping_scan_args_dpd_135_1 =
stepping_defines_dpd_135_1 = DPD_REVISION_B DPD_REVISION_D1
stepping_kit_dpd_135_1 = $(SIM_KIT)
stepping_period_dpd_135_1 = $(G135_PERIOD_NS)
stepping_runs_dpd_135_1 = tb/dpd_135_1/runs.txt
stepping_feeds_dpd_135_1 = signoff/dpd.toml
stepping_cpus_dpd_135_1 ?= $(call cpu_range,10,5)

# The stepping's design.json is its base's, with the files in the
# stepping's tree, D1's define and the stepping's run list. The tree's copy
# holds every run, the sign-off copy the first $(SIGNOFF_RUN_LIMIT).
# $(1) base design.json, $(2) base tree, $(3) stepping tree, $(4) run list,
# $(5) defines, $(6) tree copy, $(7) sign-off copy
define stepping_design
import json, sys
base_tree, tree, runs_file = sys.argv[2:5]
design = json.load(open(sys.argv[1]))
runs = [line.strip() for line in open(runs_file) if line.strip()]
design["files"] = [name[len(base_tree) + 1:] if name.startswith(base_tree + "/") else name for name in design["files"]]
design["bench"]["defines"] = sys.argv[5].split()
design["bench"]["plusargs"] = runs
json.dump(design, open(sys.argv[6], "w"), indent=2)
design["bench"]["plusargs"] = runs[:$(SIGNOFF_RUN_LIMIT)]
design["files"] = [tree + "/" + name for name in design["files"]]
json.dump(design, open(sys.argv[7], "w"), indent=2)
endef
export stepping_design

# The stepping keeps the base's chain lists, floorplan record and feed points.
STEPPING_KEPT = spare_chains.txt scan_chains.txt floorplan.txt power_sources.toml
STEPPING_SCRIPTS = flow/eco_fifo.tcl flow/stepping.tcl flow/common.tcl flow/settings.tcl $(PNR_HOOKS)
STEPPING_CONSTANT_LOADS = ^u_fb_fifo\.g_entry\[[0-7]\]\.entry\[[0-9]+\][^/]*/RESET_B$$

# $(1) stepping
define fifo_stepping_rules
$(1)_DIR = build/$(1)
$(1)_TREE = build/$(1)/tree
$(1)_BASE = $(stepping_pnr_$(1))
$(1)_TOOL_CPUS = $$(stepping_cpus_$(1))
$(1)_SUBMAKE = $(MAKE) --no-print-directory -C build/$(1)/tree TOOL_CPUS=$$($(1)_TOOL_CPUS) \
	SYNTH_DIR=$(CURDIR)/build/$(1)/synth EQUIV_DIR=$(CURDIR)/build/$(1)/equiv $(stepping_args_$(1))
$(1)_ENV = PNR_DIR=$(CURDIR)/build/$(1) GRADE_SETTINGS=$(stepping_settings_$(1)) \
	OUTLINE_DEF=$(if $(stepping_outline_$(1)),$(CURDIR)/$(stepping_outline_$(1))) FUNC_SDC=$(stepping_sdc_$(1))

.PHONY: $(1)-rtl $(1)-synth $(stepping_base_$(1))-identity $(1)-base-check $(1)-layout $(1)-gds $(1)-equiv $(1)-xor $(1)-scan \
	$(1)-spares $(1)-spares-bad $(1)-floorplan-check $(1)-clocks $(1)-feeds $(1)-race $(1)-race-bad $(1)-sim \
	$(1)-early $(1)-signoff $(1)-checks signoff-$(1) $(1)-picture

# TREE AND DESIGN
build/$(1)/tree/rtl/dpd.f: $(stepping_tree_$(1))/rtl/dpd.f $(FIFO_PATCH)
	rm -rf build/$(1)/tree
	mkdir -p build/$(1)/tree
	cp -r $(stepping_tree_$(1))/rtl build/$(1)/tree/rtl
	patch -s -d build/$(1)/tree -p1 < $(FIFO_PATCH)
	for folder in constraints derivative flow model revision_d revision_d1 revision_e scripts tb tools Makefile; do \
	  ln -s $(CURDIR)/$$$$folder build/$(1)/tree/$$$$folder; \
	done

build/$(1)/design.json: $(stepping_dir_$(1))/design.json $(stepping_runs_$(1)) build/$(1)/tree/rtl/dpd.f
	python3 -c "$$$$stepping_design" $$< $(stepping_tree_$(1)) build/$(1)/tree $(stepping_runs_$(1)) \
	    "$(stepping_defines_$(1))" build/$(1)/tree/design.json $$@

$(1)-rtl: build/$(1)/design.json

$(1)-synth: build/$(1)/design.json
	$$($(1)_SUBMAKE) synth

# BASE IDENTITY
# The stepping takes the base's released database, and stops when the
# rebuilt base differs from its digests.
$(stepping_base_$(1))-identity: $$(addprefix $(stepping_pnr_$(1))/,$(RELEASE_FILES))
	$$(call write_identity,$(stepping_base_$(1)),$(stepping_pnr_$(1)),runs/$(stepping_base_$(1))_identity.sha256)

$(1)-base-check: $$(addprefix $(stepping_pnr_$(1))/,$(RELEASE_FILES))
	$$(call check_identity,$(stepping_base_$(1)),$(stepping_pnr_$(1)),runs/$(stepping_base_$(1))_identity.sha256,build/$(1)/base_check)

# LAYOUT
build/$(1)/layout.sha256: $(STEPPING_SCRIPTS) $(stepping_settings_$(1)) $(stepping_sdc_$(1)) \
	    $(stepping_pnr_$(1))/final.def FORCE | $(1)-base-check
	$$(call stamp,$(STEPPING_SCRIPTS) $(stepping_settings_$(1)) $(stepping_sdc_$(1)) \
	    $$(addprefix $(stepping_pnr_$(1))/,final.odb final_slow.spef final_fast.spef),THREADS=$(FIFO_STEPPING_THREADS))

build/$(1)/final.def: build/$(1)/layout.sha256
	@mkdir -p $$(@D)
	PNR_DIR=$(stepping_pnr_$(1)) ECO_DIR=build/$(1) ECO_PREFIX=eco_$(1) ECO_THREADS=$(FIFO_STEPPING_THREADS) \
	    GRADE_SETTINGS=$(stepping_settings_$(1)) OUTLINE_DEF=$(stepping_outline_$(1)) FUNC_SDC=$(stepping_sdc_$(1)) \
	    PNR_HOOKS=$(PNR_HOOKS) taskset -c $$($(1)_TOOL_CPUS) $(PNR) -no_init -no_splash -exit flow/eco_fifo.tcl \
	    > build/$(1)/eco.log 2>&1 || { tail -30 build/$(1)/eco.log; exit 1; }
	for file in $(STEPPING_KEPT); do cp $(stepping_pnr_$(1))/$$$$file build/$(1)/$$$$file; done
	@grep -E '^(eco|before|changed|constant|drc|antennas|setup|hold|limits|area):' build/$(1)/eco.log

build/$(1)/final.v: build/$(1)/final.def ;

$(1)-layout: build/$(1)/final.def

build/$(1)/final.gds build/$(1)/stepping.png: CAPTURE_MASTER = $(or $(stepping_capture_$(1)),$(CAPTURE_MASTER))

build/$(1)/final.gds: build/$(1)/final.def flow/gds.py
	$$(call stream_gds,build/$(1))

$(1)-gds: build/$(1)/final.gds

# CHECKS
$(1)-equiv: build/$(1)/final.def build/$(1)/design.json
	$$($(1)_SUBMAKE) PLACED_NETLIST=$(CURDIR)/build/$(1)/final.v equiv-placed

# Every layer below Metal1 must match the base's GDS shape for shape.
$(1)-xor: build/$(1)/final.gds $(stepping_pnr_$(1))/final.gds $(1)-base-check
	taskset -c $$($(1)_TOOL_CPUS) $(KLAYOUT) -b -r scripts/xor_base_layers.py -rd first=$(stepping_pnr_$(1))/final.gds \
	    -rd second=$$< -rd threads=$(FIFO_STEPPING_THREADS) -rd report=build/$(1)/xor.txt

# The shift runs at the top, where a variable given on the command line would
# reach every level's stages, so it takes only the top module and the
# capture SRAM, which the scan bench reads.
$(1)-scan: build/$(1)/final.def
	$(MAKE) --no-print-directory SCAN_NETLIST=build/$(1)/final.v SCAN_CHAINS=build/$(1)/spare_chains.txt \
	    SCAN_DIR=build/$(1)/scan SCAN_CPUS=$$($(1)_TOOL_CPUS) SCAN_THREADS=$(FIFO_STEPPING_THREADS) \
	    $(stepping_scan_args_$(1)) scan-sim

# The taken spares that drive the storage resets' constant keep their inputs
# tied, which the check accepts only for those loads.
$(1)_SPARE_CHECK = PNR_DIR=$(CURDIR)/build/$(1) CONSUMED=$(CURDIR)/build/$(1)/consumed_spares.txt \
	STEPPING=$(CURDIR)/build/$(1)/stepping_spares.txt TIED_LOADS='$$(STEPPING_CONSTANT_LOADS)' \
	GRADE_SETTINGS=$(stepping_settings_$(1)) OUTLINE_DEF=$(stepping_outline_$(1)) \
	taskset -c $$($(1)_TOOL_CPUS) $(OPENROAD) -no_init -exit scripts/spare_check.tcl

$(1)-spares: build/$(1)/final.def
	DEF=build/$(1)/final.def $$($(1)_SPARE_CHECK)

# One constant net also drives a write pointer flop's reset, so the taken
# spare that drives it must fail.
$(1)-spares-bad: build/$(1)/final.def
	python3 scripts/def_move_pin.py $$< build/$(1)/spares_bad.def '^u_fb_fifo\.write_binary\[0\]' RESET_B \
	    eco_$(1)_storage_set_0
	! DEF=build/$(1)/spares_bad.def $$($(1)_SPARE_CHECK) > build/$(1)/spares_bad.log 2>&1
	grep -E '^FAIL +taken' build/$(1)/spares_bad.log

$(1)-floorplan-check: build/$(1)/final.def
	$$($(1)_ENV) DEF=build/$(1)/final.def CHAINS=build/$(1)/spare_chains.txt taskset -c $$($(1)_TOOL_CPUS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

$(1)-clocks: build/$(1)/final.def
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  $$($(1)_ENV) DEF=build/$(1)/final.def CORNER=$$$$corner taskset -c $$($(1)_TOOL_CPUS) \
	    $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl > build/$(1)/clocks.$$$$corner.log 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL|note|[0-9]+ passed)' build/$(1)/clocks.$$$$corner.log || tail -5 build/$(1)/clocks.$$$$corner.log; \
	done; exit $$$$failed

$(1)-feeds: build/$(1)/final.def
	tclsh scripts/check_feeds.tcl $(stepping_feeds_$(1)) build/$(1)/power_sources.toml

# RESET RACE
# As D1's: with sign-off's derates, fb_rst_n must force every entry gate's
# enable low before the reset clears any write-side register, at both
# corners. A 10 ns lead and derates of zero must fail.
$(1)_RACE = ECO_PREFIX=eco_$(1) $$($(1)_ENV) taskset -c $$($(1)_TOOL_CPUS) $(PNR) -no_init -no_splash -exit flow/fifo_race.tcl

$(1)-race: build/$(1)/final.def
	$$($(1)_RACE) > build/$(1)/race.log 2>&1 || { tail -20 build/$(1)/race.log; exit 1; }
	grep -E '^(race|RACE)' build/$(1)/race.log

$(1)-race-bad: build/$(1)/final.def
	! RACE_MARGIN_NS=10.0 $$($(1)_RACE) > build/$(1)/race_bad.log 2>&1
	grep -E '^RACE FAIL .*under 10.000 ns' build/$(1)/race_bad.log
	! RACE_DERATE=0.0 $$($(1)_RACE) > build/$(1)/race_bad_derate.log 2>&1
	grep -E '^RACE FAIL .*not below the nominal' build/$(1)/race_bad_derate.log

# BENCH
# Every run of the stepping's list in both simulators, then the runs from
# random initial values and the unknown-output run.
$(1)-sim: build/$(1)/design.json
	rm -rf $(CURDIR)/build/$(1)/sim
	$$($(1)_SUBMAKE) -f tools/sim.mk SIM_BUILD=$(CURDIR)/build/$(1)/sim SIM_CPUS=$$($(1)_TOOL_CPUS) \
	    SIM_THREADS=$(FIFO_STEPPING_THREADS) SIM_PERIOD_NS=$(stepping_period_$(1)) \
	    SIM_KIT='$(stepping_kit_$(1)) $(foreach define,$(stepping_defines_$(1)),+define+$(define))' \
	    sim-verilator sim-four-state sim-random sim-random-init sim-unknown
	@runs=$$$$(grep -c '' build/$(1)/sim/results.txt); passed=$$$$(grep -c '^PASS' build/$(1)/sim/results.txt || true); \
	echo "$$$$passed of $$$$runs runs passed"; test "$$$$runs" -gt 0 && test "$$$$passed" -eq "$$$$runs"

# SIGN-OFF
# The stepping moves no cell, so the early run takes the base's placement.
$(1)-early: $(stepping_pnr_$(1))/place.def build/$(1)/design.json
	signoff run signoff/$(1).toml --early $(stepping_pnr_$(1))/place.def --out build/$(1)/early

$(1)-signoff: build/$(1)/final.gds $(1)-synth build/$(1)/design.json
	taskset -c $$($(1)_TOOL_CPUS) signoff run signoff/$(1).toml -j 8 --out build/$(1)/signoff $(SIGNOFF_ARGS)

$(1)-checks:
	@failed=0; for check in $(1)-xor $(1)-equiv $(1)-floorplan-check $(1)-spares $(1)-spares-bad $(1)-clocks \
	    $(1)-feeds $(1)-race $(1)-race-bad $(1)-scan $(1)-sim fb-reset-$(1) fb-reset-netlist-$(1); do \
	  $(MAKE) --no-print-directory $$$$check || failed=1; \
	done; exit $$$$failed

signoff-$(1):
	$(MAKE) --no-print-directory $(1)-signoff
	$(MAKE) --no-print-directory $(1)-checks

# The picture marks the spares that the stepping took and the nets that it
# rerouted, beside the same region of the base.
build/$(1)/stepping.png: build/$(1)/final.def $(stepping_pnr_$(1))/final.def flow/picture_eco.py
	python3 flow/picture_eco.py $$< build/$(1)/stepping_spares.txt build/$(1)/rerouted_nets.txt \
	    build/$(1)/stepping.svg "$(1)" $(GDS_LEFS) | tee build/$(1)/picture.log
	grep -v '^eco_$(1)_' build/$(1)/rerouted_nets.txt > build/$(1)/base_nets.txt
	view=$$$$(sed -n 's/.* in x \([0-9-]*\)-\([0-9]*\), y \([0-9-]*\)-\([0-9]*\) um$$$$/\1,\2,\3,\4/p' build/$(1)/picture.log); \
	test -n "$$$$view" && PICTURE_VIEW=$$$$view PICTURE_SPARES="spare cell that $(1) takes" python3 flow/picture_eco.py \
	    $(stepping_pnr_$(1))/final.def build/$(1)/stepping_spares.txt build/$(1)/base_nets.txt build/$(1)/base.svg \
	    "$(stepping_base_$(1))" $(GDS_LEFS)
	$(MAGICK) build/$(1)/base.svg build/$(1)/stepping.svg +append +dither -colors 128 PNG8:$$@

$(1)-picture: build/$(1)/stepping.png
endef
$(foreach stepping,$(FIFO_STEPPINGS),$(eval $(call fifo_stepping_rules,$(stepping))))
