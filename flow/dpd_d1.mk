# REVISION D1
# D1 is a script on D's routed database, as B is on A0's. Its RTL is D's
# with one patch of its own, in a tree of its own.
DPD_D1_DIR ?= build/dpd_d1
DPD_D1_BASE ?= $(DPD_D_PNR)
DPD_D1_TREE = $(DPD_D1_DIR)/tree
DPD_D1_PATCHES = $(DPD_D_PATCHES) revision_d1/dpd_d1.patch
DPD_D1_CPUS ?= $(call cpu_range,0,15)
DPD_D1_TOOL_CPUS ?= $(call cpu_range,4,4)
DPD_D1_SIM_CPUS ?= $(call cpu_range,11,4)
DPD_D1_THREADS ?= 4
DPD_D1_RUNS = $(firstword $(wildcard tb/dpd_d1/runs.txt) tb/dpd5_runs.txt)

.PHONY: d-identity d-check dpd-d1-rtl dpd-d1-synth dpd-d1 dpd-d1-gds dpd-d1-equiv dpd-d1-xor dpd-d1-scan \
	dpd-d1-spares dpd-d1-spares-bad dpd-d1-floorplan-check dpd-d1-clocks dpd-d1-feeds dpd-d1-race dpd-d1-race-bad \
	dpd-d1-sim dpd-d1-early dpd-d1-signoff dpd-d1-checks dpd-d1-picture signoff-d1

$(DPD_D1_TREE)/rtl/dpd.f: $(DPD_D1_PATCHES) $(wildcard rtl/*)
	rm -rf $(DPD_D1_TREE)
	mkdir -p $(DPD_D1_TREE)
	cp -r rtl $(DPD_D1_TREE)/rtl
	for patch in $(DPD_D1_PATCHES); do patch -s -d $(DPD_D1_TREE) -p1 < $$patch; done
	for folder in constraints flow model revision_d revision_d1 scripts tb tools Makefile; do \
	  ln -s $(CURDIR)/$$folder $(DPD_D1_TREE)/$$folder; \
	done

# DESIGN
# As D's, with the feedback buffer's rule of D1 in the model.
define d1_design
import json, sys
design = json.load(open("design.json"))
runs = [line.strip() for line in open("$(DPD_D1_RUNS)") if line.strip()]
design["bench"]["plusargs"] = runs
design["bench"]["defines"] = ["DPD_REVISION_C", "DPD_REVISION_D1"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
design["bench"]["plusargs"] = runs[:$(SIGNOFF_RUN_LIMIT)]
design["files"] = ["$(DPD_D1_TREE)/" + name for name in design["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export d1_design

$(DPD_D1_DIR)/design.json: design.json $(DPD_D1_RUNS) $(DPD_D1_TREE)/rtl/dpd.f
	python3 -c "$$d1_design" $(DPD_D1_TREE)/design.json $@

dpd-d1-rtl: $(DPD_D1_DIR)/design.json

DPD_D1_SUBMAKE = $(MAKE) --no-print-directory -C $(DPD_D1_TREE) TOOL_CPUS=$(DPD_D1_TOOL_CPUS) \
	SYNTH_DIR=$(CURDIR)/$(DPD_D1_DIR)/synth EQUIV_DIR=$(CURDIR)/$(DPD_D1_DIR)/equiv

dpd-d1-synth: $(DPD_D1_DIR)/design.json
	$(DPD_D1_SUBMAKE) synth

# D RELEASE IDENTITY
# D1 steps the D database that was released, and stops when the rebuilt D
# differs from its digests.
D_IDENTITY = runs/d_identity.sha256
D_CHECK_DIR = $(DPD_D1_DIR)/d_check

d-identity: $(addprefix $(DPD_D1_BASE)/,$(RELEASE_FILES))
	$(call write_identity,D,$(DPD_D1_BASE),$(D_IDENTITY))

d-check: $(addprefix $(DPD_D1_BASE)/,$(RELEASE_FILES))
	$(call check_identity,D,$(DPD_D1_BASE),$(D_IDENTITY),$(D_CHECK_DIR))

# LAYOUT
# The chain lists, the floorplan record and the feed points are D's, since
# the stepping moves no cell.
DPD_D1_SCRIPTS = flow/eco_fifo.tcl flow/stepping.tcl flow/common.tcl flow/settings.tcl $(DPD_D_SETTINGS) $(PNR_HOOKS) $(FUNC_SDC)
DPD_D1_BASE_FILES = $(addprefix $(DPD_D1_BASE)/,final.odb final_slow.spef final_fast.spef)
DPD_D1_KEPT = spare_chains.txt scan_chains.txt floorplan.txt power_sources.toml

$(DPD_D1_DIR)/layout.sha256: $(DPD_D1_SCRIPTS) $(DPD_D1_BASE)/final.def FORCE | d-check
	$(call stamp,$(DPD_D1_SCRIPTS) $(DPD_D1_BASE_FILES),DPD_D1_THREADS=$(DPD_D1_THREADS))

$(DPD_D1_DIR)/final.def: $(DPD_D1_DIR)/layout.sha256
	@mkdir -p $(@D)
	PNR_DIR=$(DPD_D1_BASE) ECO_DIR=$(DPD_D1_DIR) ECO_PREFIX=eco_d1 ECO_THREADS=$(DPD_D1_THREADS) GRADE_SETTINGS=$(DPD_D_SETTINGS) \
	    OUTLINE_DEF=$(ECO_B_BASE)/final.def FUNC_SDC=$(FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    taskset -c $(DPD_D1_TOOL_CPUS) $(PNR) -no_init -no_splash -exit flow/eco_fifo.tcl > $(DPD_D1_DIR)/eco.log 2>&1 \
	    || { tail -30 $(DPD_D1_DIR)/eco.log; exit 1; }
	for file in $(DPD_D1_KEPT); do cp $(DPD_D1_BASE)/$$file $(DPD_D1_DIR)/$$file; done
	@grep -E '^(eco|before|changed|constant|drc|antennas|setup|hold|limits|area):' $(DPD_D1_DIR)/eco.log

dpd-d1: $(DPD_D1_DIR)/final.def

$(DPD_D1_DIR)/final.gds: $(DPD_D1_DIR)/final.def flow/gds.py
	$(call stream_gds,$(DPD_D1_DIR))

dpd-d1-gds: $(DPD_D1_DIR)/final.gds

# CHECKS
dpd-d1-equiv: $(DPD_D1_DIR)/final.def $(DPD_D1_DIR)/design.json
	$(DPD_D1_SUBMAKE) PLACED_NETLIST=$(CURDIR)/$(DPD_D1_DIR)/final.v equiv-placed

# Every layer below Metal1 must match D's GDS shape for shape.
dpd-d1-xor: $(DPD_D1_DIR)/final.gds $(DPD_D1_BASE)/final.gds d-check
	taskset -c $(DPD_D1_TOOL_CPUS) $(KLAYOUT) -b -r scripts/xor_base_layers.py -rd first=$(DPD_D1_BASE)/final.gds \
	    -rd second=$< -rd threads=$(DPD_D1_THREADS) -rd report=$(DPD_D1_DIR)/xor.txt

dpd-d1-scan: $(DPD_D1_DIR)/final.def
	$(MAKE) --no-print-directory SCAN_NETLIST=$(DPD_D1_DIR)/final.v SCAN_CHAINS=$(DPD_D1_DIR)/spare_chains.txt \
	    SCAN_DIR=$(DPD_D1_DIR)/scan SCAN_CPUS=$(DPD_D1_TOOL_CPUS) SCAN_THREADS=$(DPD_D1_THREADS) scan-sim

# The spares that D1 took drive the constant of the storage resets with
# their inputs still tied, which the check accepts only for those loads.
DPD_D1_CONSTANT_LOADS = ^u_fb_fifo\.g_entry\[[0-7]\]\.entry\[[0-9]+\][^/]*/RESET_B$$

dpd_d1_spare_check = PNR_DIR=$(CURDIR)/$(DPD_D1_DIR) DEF=$(1) CONSUMED=$(CURDIR)/$(DPD_D1_DIR)/consumed_spares.txt \
	STEPPING=$(CURDIR)/$(DPD_D1_DIR)/stepping_spares.txt TIED_LOADS='$(DPD_D1_CONSTANT_LOADS)' GRADE_SETTINGS=$(DPD_D_SETTINGS) \
	OUTLINE_DEF=$(ECO_B_BASE)/final.def \
	taskset -c $(DPD_D1_TOOL_CPUS) $(OPENROAD) -no_init -exit scripts/spare_check.tcl

dpd-d1-spares: $(DPD_D1_DIR)/final.def
	$(call dpd_d1_spare_check,$(DPD_D1_DIR)/final.def)

# One constant net also drives a write pointer flop's reset, so the taken
# spare that drives it must fail.
dpd-d1-spares-bad: $(DPD_D1_DIR)/final.def
	python3 scripts/def_move_pin.py $< $(DPD_D1_DIR)/spares_bad.def '^u_fb_fifo\.write_binary\[0\]' RESET_B eco_d1_storage_set_0
	! $(call dpd_d1_spare_check,$(DPD_D1_DIR)/spares_bad.def) > $(DPD_D1_DIR)/spares_bad.log 2>&1
	grep -E '^FAIL +taken' $(DPD_D1_DIR)/spares_bad.log

# D's checks run on D1's files directly: D's own targets would rebuild D's
# stages in D1's folder.
DPD_D1_CHECK_ENV = PNR_DIR=$(DPD_D1_DIR) DEF=$(DPD_D1_DIR)/final.def GRADE_SETTINGS=$(DPD_D_SETTINGS) \
	OUTLINE_DEF=$(ECO_B_BASE)/final.def FUNC_SDC=$(FUNC_SDC)

dpd-d1-floorplan-check: $(DPD_D1_DIR)/final.def
	$(DPD_D1_CHECK_ENV) CHAINS=$(DPD_D1_DIR)/spare_chains.txt taskset -c $(DPD_D1_TOOL_CPUS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

dpd-d1-clocks: $(DPD_D1_DIR)/final.def
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  $(DPD_D1_CHECK_ENV) CORNER=$$corner taskset -c $(DPD_D1_TOOL_CPUS) $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl \
	    > $(DPD_D1_DIR)/clocks.$$corner.log 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL|note|[0-9]+ passed)' $(DPD_D1_DIR)/clocks.$$corner.log || tail -5 $(DPD_D1_DIR)/clocks.$$corner.log; \
	done; exit $$failed

dpd-d1-feeds: $(DPD_D1_DIR)/final.def
	tclsh scripts/check_feeds.tcl signoff/dpd.toml $(DPD_D1_DIR)/power_sources.toml

# RESET RACE
# fb_side_rst_n must reach every entry gate's enable before the feedback
# reset reaches any register that forms the enable or the word, at both
# corners. The bad case asks for a margin longer than the clock period.
DPD_D1_RACE = ECO_PREFIX=eco_d1 PNR_DIR=$(CURDIR)/$(DPD_D1_DIR) GRADE_SETTINGS=$(DPD_D_SETTINGS) OUTLINE_DEF=$(ECO_B_BASE)/final.def FUNC_SDC=$(FUNC_SDC) \
	taskset -c $(DPD_D1_TOOL_CPUS) $(PNR) -no_init -no_splash -exit flow/fifo_race.tcl

dpd-d1-race: $(DPD_D1_DIR)/final.def
	$(DPD_D1_RACE) > $(DPD_D1_DIR)/race.log 2>&1 || { tail -20 $(DPD_D1_DIR)/race.log; exit 1; }
	grep -E '^(race|RACE)' $(DPD_D1_DIR)/race.log

# A 10 ns lead must fail, and so must derates of zero, which leave the
# derated lead equal to the nominal one.
dpd-d1-race-bad: $(DPD_D1_DIR)/final.def
	! RACE_MARGIN_NS=10.0 $(DPD_D1_RACE) > $(DPD_D1_DIR)/race_bad.log 2>&1
	grep -E '^RACE FAIL .*under 10.000 ns' $(DPD_D1_DIR)/race_bad.log
	! RACE_DERATE=0.0 $(DPD_D1_RACE) > $(DPD_D1_DIR)/race_bad_derate.log 2>&1
	grep -E '^RACE FAIL .*not below the nominal' $(DPD_D1_DIR)/race_bad_derate.log

# BENCH
DPD_D1_SIM = $(CURDIR)/$(DPD_D1_DIR)/sim

dpd-d1-sim: $(DPD_D1_DIR)/design.json
	rm -rf $(DPD_D1_SIM)
	$(DPD_D1_SUBMAKE) -f tools/sim.mk SIM_BUILD=$(DPD_D1_SIM) SIM_CPUS=$(DPD_D1_SIM_CPUS) SIM_THREADS=$(DPD_D1_THREADS) \
	    SIM_KIT='$(SIM_KIT) +define+DPD_REVISION_C +define+DPD_REVISION_D1' sim-verilator sim-four-state sim-random sim-random-init sim-unknown
	@runs=$$(grep -c '' $(DPD_D1_SIM)/results.txt); passed=$$(grep -c '^PASS' $(DPD_D1_SIM)/results.txt || true); \
	echo "$$passed of $$runs runs passed"; test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"

# SIGN-OFF
# D1's placement is D's, so the early run takes D's placed database.
dpd-d1-early: dpd-d-place $(DPD_D1_DIR)/design.json
	signoff run signoff/dpd_d1.toml --early $(DPD_D_PNR)/place.def --out $(DPD_D1_DIR)/early

dpd-d1-signoff: $(DPD_D1_DIR)/final.gds dpd-d1-synth $(DPD_D1_DIR)/design.json
	taskset -c $(DPD_D1_CPUS) signoff run signoff/dpd_d1.toml -j 8 --out $(DPD_D1_DIR)/signoff $(SIGNOFF_ARGS)

dpd-d1-checks:
	@failed=0; for check in dpd-d1-xor dpd-d1-equiv dpd-d1-floorplan-check dpd-d1-spares dpd-d1-spares-bad dpd-d1-clocks \
	    dpd-d1-feeds dpd-d1-race dpd-d1-race-bad dpd-d1-scan dpd-d1-sim fb-reset-errata fb-reset-netlist-dpd_d fb-reset-netlist-dpd_d1 \
	    dpd-d1-lockstep dpd-d1-lockstep-planted; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

signoff-d1:
	$(MAKE) --no-print-directory dpd-d1-signoff
	$(MAKE) --no-print-directory dpd-d1-checks

# The picture marks the spares that D1 took and the nets that it rerouted,
# beside the same region of D with the same spares and D's wires of the nets
# that both have.
$(DPD_D1_DIR)/stepping.png: $(DPD_D1_DIR)/final.def $(DPD_D1_BASE)/final.def flow/picture_eco.py
	python3 flow/picture_eco.py $< $(DPD_D1_DIR)/stepping_spares.txt $(DPD_D1_DIR)/rerouted_nets.txt \
	    $(DPD_D1_DIR)/stepping.svg "Revision D1" $(GDS_LEFS) | tee $(DPD_D1_DIR)/picture.log
	grep -v '^eco_d1_' $(DPD_D1_DIR)/rerouted_nets.txt > $(DPD_D1_DIR)/base_nets.txt
	view=$$(sed -n 's/.* in x \([0-9-]*\)-\([0-9]*\), y \([0-9-]*\)-\([0-9]*\) um$$/\1,\2,\3,\4/p' $(DPD_D1_DIR)/picture.log); \
	test -n "$$view" && PICTURE_VIEW=$$view PICTURE_SPARES="spare cell that D1 takes" python3 flow/picture_eco.py $(DPD_D1_BASE)/final.def \
	    $(DPD_D1_DIR)/stepping_spares.txt $(DPD_D1_DIR)/base_nets.txt $(DPD_D1_DIR)/base.svg "Revision D" $(GDS_LEFS)
	$(MAGICK) $(DPD_D1_DIR)/base.svg $(DPD_D1_DIR)/stepping.svg +append +dither -colors 128 PNG8:$@

dpd-d1-picture: $(DPD_D1_DIR)/stepping.png
