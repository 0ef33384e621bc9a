# DERIVATIVE DPD_E
# D's design in a fifth less area: each capture buffer in one 1024x64 SRAM,
# laid out anew on all layers in an L outline of its own. Its RTL is A0's
# with B's, C's, D's and its own patch applied, in a tree of its own. It takes
# A0's constraints and its own settings file, and builds in a folder of its
# own. No stage of another level reads its files.
DPD_E_DIR ?= build/dpd_e
DPD_E_TREE = $(DPD_E_DIR)/tree
DPD_E_PNR = $(DPD_E_DIR)/pnr
DPD_E_SYNTH = $(DPD_E_DIR)/synth
DPD_E_PATCHES = eco/dpd_b.patch eco/dpd_c.patch revision_d/dpd_d.patch revision_e/dpd_e.patch
DPD_E_SETTINGS = flow/settings_e.tcl
DPD_E_CAPTURE = RM_IHPSG13_1P_1024x64_c2_bm_bist
DPD_E_CPUS ?= $(call cpu_range,0,15)
DPD_E_TOOL_CPUS ?= $(call cpu_range,8,4)
DPD_E_SIM_CPUS ?= $(call cpu_range,11,4)
DPD_E_SIM_THREADS ?= 4
DPD_E_SIM_KIT = $(subst $(CAPTURE_MASTER),$(DPD_E_CAPTURE),$(SIM_KIT))

.PHONY: dpd-e-rtl dpd-e-synth dpd-e-equiv-synth dpd-e-equiv dpd-e-sim dpd-e-floorplan dpd-e-pdn dpd-e-place \
	dpd-e-cts dpd-e-grt dpd-e-route dpd-e-hold dpd-e-final dpd-e-gds dpd-e-picture dpd-e-placed-picture \
	dpd-e-early dpd-e-signoff dpd-e-checks dpd-e-scan dpd-e-spares dpd-e-floorplan-check \
	dpd-e-floorplan-check-placed dpd-e-clocks dpd-e-feeds dpd-e-power dpd-e-route-demand

$(DPD_E_TREE)/rtl/dpd.f: $(DPD_E_PATCHES) $(wildcard rtl/*)
	rm -rf $(DPD_E_TREE)
	mkdir -p $(DPD_E_TREE)
	cp -r rtl $(DPD_E_TREE)/rtl
	for patch in $(DPD_E_PATCHES); do patch -s -d $(DPD_E_TREE) -p1 < $$patch; done
	for folder in constraints flow model revision_d revision_e scripts tb tools Makefile; do \
	  ln -s $(CURDIR)/$$folder $(DPD_E_TREE)/$$folder; \
	done

# DESIGN
# As D's: every run of C's list for the simulators, the first twelve for
# sign-off, C's define, and the capture SRAM of dpd_e in the macro list.
define e_design
import json, sys
design = json.load(open("design.json"))
runs = [line.strip() for line in open("$(DPD_D_RUNS)") if line.strip()]
design["bench"]["plusargs"] = runs
design["bench"]["defines"] = ["DPD_REVISION_C"]
design["macros"] = [name.replace("$(CAPTURE_MASTER)", "$(DPD_E_CAPTURE)") for name in design["macros"]]
json.dump(design, open(sys.argv[1], "w"), indent=2)
design["bench"]["plusargs"] = runs[:$(SIGNOFF_RUN_LIMIT)]
design["files"] = ["$(DPD_E_TREE)/" + name for name in design["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export e_design

$(DPD_E_DIR)/design.json: design.json $(DPD_D_RUNS) $(DPD_E_TREE)/rtl/dpd.f
	python3 -c "$$e_design" $(DPD_E_TREE)/design.json $@

dpd-e-rtl: $(DPD_E_DIR)/design.json

DPD_E_SUBMAKE = $(MAKE) --no-print-directory -C $(DPD_E_TREE) TOOL_CPUS=$(DPD_E_TOOL_CPUS) PNR_CPUS=$(DPD_E_CPUS) \
	CAPTURE_MASTER=$(DPD_E_CAPTURE) SYNTH_DIR=$(CURDIR)/$(DPD_E_SYNTH) EQUIV_DIR=$(CURDIR)/$(DPD_E_DIR)/equiv \
	PNR_DIR=$(CURDIR)/$(DPD_E_PNR) SYNTH_NETLIST=$(CURDIR)/$(DPD_E_SYNTH)/dpd.v GRADE_SETTINGS=$(DPD_E_SETTINGS)

# SYNTHESIS AND EQUIVALENCE
dpd-e-synth: $(DPD_E_DIR)/design.json
	$(DPD_E_SUBMAKE) synth

dpd-e-equiv-synth: $(DPD_E_DIR)/design.json
	$(DPD_E_SUBMAKE) equiv

dpd-e-equiv: $(DPD_E_DIR)/design.json
	$(DPD_E_SUBMAKE) PLACED_NETLIST=$(CURDIR)/$(DPD_E_PNR)/final.v equiv-placed

# BENCH
# Every run of C's list with C's define in both simulators, then the runs
# from random initial values and the unknown-output run.
DPD_E_SIM = $(CURDIR)/$(DPD_E_DIR)/sim

dpd-e-sim: $(DPD_E_DIR)/design.json
	rm -rf $(DPD_E_SIM)
	$(DPD_E_SUBMAKE) -f tools/sim.mk SIM_BUILD=$(DPD_E_SIM) SIM_CPUS=$(DPD_E_SIM_CPUS) SIM_THREADS=$(DPD_E_SIM_THREADS) \
	    SIM_KIT='$(DPD_E_SIM_KIT) +define+DPD_REVISION_C' sim-verilator sim-four-state sim-random sim-random-init sim-unknown
	@runs=$$(grep -c '' $(DPD_E_SIM)/results.txt); passed=$$(grep -c '^PASS' $(DPD_E_SIM)/results.txt || true); \
	echo "$$passed of $$runs runs passed"; test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"

# LAYOUT
# Synthesis comes first, so that sign-off's own call of it does not build the
# netlist at the same time as the layout's.
dpd-e-floorplan dpd-e-pdn dpd-e-place dpd-e-cts dpd-e-grt dpd-e-route dpd-e-hold dpd-e-final: dpd-e-%: \
	    $(DPD_E_DIR)/design.json dpd-e-synth
	$(DPD_E_SUBMAKE) $*

dpd-e-gds: dpd-e-final
	$(DPD_E_SUBMAKE) gds

dpd-e-picture: dpd-e-final
	$(DPD_E_SUBMAKE) picture

dpd-e-placed-picture: dpd-e-place
	$(DPD_E_SUBMAKE) placed-picture

$(DPD_E_PNR)/final.def $(DPD_E_PNR)/final.gds $(DPD_E_PNR)/final.v: dpd-e-gds ;
$(DPD_E_PNR)/place.def: dpd-e-place ;

# SIGN-OFF
dpd-e-early: dpd-e-place $(DPD_E_DIR)/design.json
	signoff run signoff/dpd_e.toml --early $(DPD_E_PNR)/place.def --out $(DPD_E_DIR)/early

dpd-e-signoff: dpd-e-gds dpd-e-synth $(DPD_E_DIR)/design.json
	taskset -c $(DPD_E_CPUS) signoff run signoff/dpd_e.toml -j 8 --out $(DPD_E_DIR)/signoff $(SIGNOFF_ARGS)

# The project's own checks, as on A0: floorplan, spares, clock trees, feed
# points, scan shift, equivalence and the bench, then the lockstep against
# C's RTL and its planted differences.
dpd-e-floorplan-check-placed: dpd-e-place
	$(DPD_E_SUBMAKE) check-floorplan

dpd-e-floorplan-check: dpd-e-final
	$(DPD_E_SUBMAKE) check-floorplan-final

dpd-e-spares: dpd-e-final
	$(DPD_E_SUBMAKE) check-spares-final

dpd-e-clocks: dpd-e-final
	$(DPD_E_SUBMAKE) check-clocks

# The grid's feed points against the list in dpd_e's own configuration.
dpd-e-feeds: dpd-e-pdn
	tclsh scripts/check_feeds.tcl signoff/dpd_e.toml $(DPD_E_PNR)/power_sources.toml

dpd-e-scan: dpd-e-final
	$(DPD_E_SUBMAKE) SCAN_DIR=$(CURDIR)/$(DPD_E_DIR)/scan SCAN_CPUS=$(DPD_E_CPUS) SCAN_THREADS=8 scan-sim

dpd-e-checks:
	@failed=0; for check in dpd-e-floorplan-check dpd-e-spares dpd-e-clocks dpd-e-feeds dpd-e-scan dpd-e-equiv \
	    dpd-e-sim dpd-e-lockstep dpd-e-lockstep-planted; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

# TRIALS
# A trial builds in a folder of its own and prices the workload with
# sign-off's power check alone, then counts the SRAM states on the same
# activity, as D's trials do.
dpd-e-power: dpd-e-gds dpd-e-synth $(DPD_E_DIR)/design.json
	taskset -c $(DPD_E_CPUS) signoff run signoff/dpd_e.toml -D build=$(DPD_E_DIR) --only power --out $(DPD_E_DIR)/power -j 4

# ROUTE DEMAND
# The global router's guides over the leg under the notch, layer by layer,
# for comparing floorplans at global route.
dpd-e-route-demand: dpd-e-grt
	python3 scripts/route_demand.py --guides $(DPD_E_PNR)/grt.guide --def $(DPD_E_PNR)/grt.def --label $(DPD_E_DIR)

# PATHS
# The worst paths into each term's stage 10, the table addresses, the
# summer, the output and capture read registers and the leg, at the slow
# corner: on the placed database with ideal clocks, or on the routed layout
# with its slow-corner parasitics.
# $(1) the stage's files as environment settings
dpd_e_paths = cd $(DPD_E_TREE) && GRADE_SETTINGS=$(DPD_E_SETTINGS) \
	PNR_DIR=$(CURDIR)/$(DPD_E_PNR) SDC=constraints/dpd_func.sdc $(1) taskset -c $(DPD_E_TOOL_CPUS) \
	$(PNR) -no_init -no_splash -exit scripts/dpd5_paths.tcl

dpd-e-paths-placed: dpd-e-place
	$(call dpd_e_paths,ODB=$(CURDIR)/$(DPD_E_PNR)/place.odb CLOCKS=ideal) > $(CURDIR)/$(DPD_E_PNR)/paths_placed.txt
	grep -E '^(stage10|address|group|worst)' $(DPD_E_PNR)/paths_placed.txt

dpd-e-paths: dpd-e-final
	$(call dpd_e_paths,DEF=$(CURDIR)/$(DPD_E_PNR)/final.def SPEF=$(CURDIR)/$(DPD_E_PNR)/final_slow.spef CLOCKS=propagated) \
	    > $(CURDIR)/$(DPD_E_PNR)/paths_routed.txt
	grep -E '^(stage10|address|group|worst)' $(DPD_E_PNR)/paths_routed.txt
