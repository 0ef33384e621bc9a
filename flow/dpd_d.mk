# REVISION D
# C's function at lower power, laid out anew on all layers in A0's slot. Its
# RTL is A0's with B's, C's and its own patch applied, in a tree of its own.
# It takes A0's constraints, A0's outline and pins, and a settings file of
# its own, and builds in a folder of its own.
DPD_D_DIR ?= build/dpd_d
DPD_D_TREE = $(DPD_D_DIR)/tree
DPD_D_PNR = $(DPD_D_DIR)/pnr
DPD_D_SYNTH = $(DPD_D_DIR)/synth
DPD_D_PATCHES = eco/dpd_b.patch eco/dpd_c.patch revision_d/dpd_d.patch
DPD_D_SETTINGS = flow/settings_d.tcl
# D runs beside A0, B, C and dpd5 in make signoff, on any core.
DPD_D_CPUS ?= $(call cpu_range,0,15)
DPD_D_TOOL_CPUS ?= $(call cpu_range,8,4)
DPD_D_SIM_CPUS ?= $(call cpu_range,11,4)
DPD_D_SIM_THREADS ?= 4

.PHONY: dpd-d-rtl dpd-d-synth dpd-d-equiv-synth dpd-d-equiv dpd-d-sim dpd-d-floorplan dpd-d-pdn dpd-d-place \
	dpd-d-cts dpd-d-grt dpd-d-route dpd-d-hold dpd-d-final dpd-d-gds dpd-d-picture dpd-d-placed-picture \
	dpd-d-early dpd-d-signoff dpd-d-checks dpd-d-scan dpd-d-spares dpd-d-floorplan-check \
	dpd-d-floorplan-check-placed dpd-d-clocks dpd-d-feeds dpd-d-power

$(DPD_D_TREE)/rtl/dpd.f: $(DPD_D_PATCHES) $(wildcard rtl/*)
	rm -rf $(DPD_D_TREE)
	mkdir -p $(DPD_D_TREE)
	cp -r rtl $(DPD_D_TREE)/rtl
	for patch in $(DPD_D_PATCHES); do patch -s -d $(DPD_D_TREE) -p1 < $$patch; done
	for folder in constraints flow model revision_d scripts tb tools Makefile; do \
	  ln -s $(CURDIR)/$$folder $(DPD_D_TREE)/$$folder; \
	done

# DESIGN
# The tree's design.json lists every run of C's list for the simulators.
# Sign-off takes the first twelve: the nine of A0 and B, then bypass_end,
# mode_clamp and reset_held, which end and enter bypass in both index modes
# and hold the reset across a read.
DPD_D_RUNS = tb/dpd5_runs.txt

define d_design
import json, sys
design = json.load(open("design.json"))
runs = [line.strip() for line in open("$(DPD_D_RUNS)") if line.strip()]
design["bench"]["plusargs"] = runs
design["bench"]["defines"] = ["DPD_REVISION_C"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
design["bench"]["plusargs"] = runs[:$(SIGNOFF_RUN_LIMIT)]
design["files"] = ["$(DPD_D_TREE)/" + name for name in design["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export d_design

$(DPD_D_DIR)/design.json: design.json $(DPD_D_RUNS) $(DPD_D_TREE)/rtl/dpd.f
	python3 -c "$$d_design" $(DPD_D_TREE)/design.json $@

dpd-d-rtl: $(DPD_D_DIR)/design.json

DPD_D_SUBMAKE = $(MAKE) --no-print-directory -C $(DPD_D_TREE) TOOL_CPUS=$(DPD_D_TOOL_CPUS) PNR_CPUS=$(DPD_D_CPUS) \
	SYNTH_DIR=$(CURDIR)/$(DPD_D_SYNTH) EQUIV_DIR=$(CURDIR)/$(DPD_D_DIR)/equiv PNR_DIR=$(CURDIR)/$(DPD_D_PNR) \
	SYNTH_NETLIST=$(CURDIR)/$(DPD_D_SYNTH)/dpd.v GRADE_SETTINGS=$(DPD_D_SETTINGS) \
	OUTLINE_DEF=$(CURDIR)/$(ECO_B_BASE)/final.def

# SYNTHESIS AND EQUIVALENCE
dpd-d-synth: $(DPD_D_DIR)/design.json
	$(DPD_D_SUBMAKE) synth

dpd-d-equiv-synth: $(DPD_D_DIR)/design.json
	$(DPD_D_SUBMAKE) equiv

dpd-d-equiv: $(DPD_D_DIR)/design.json
	$(DPD_D_SUBMAKE) PLACED_NETLIST=$(CURDIR)/$(DPD_D_PNR)/final.v equiv-placed

# BENCH
# Every run of C's list with C's define in both simulators, then the runs
# from random initial values and the unknown-output run.
DPD_D_SIM = $(CURDIR)/$(DPD_D_DIR)/sim

dpd-d-sim: $(DPD_D_DIR)/design.json
	rm -rf $(DPD_D_SIM)
	$(DPD_D_SUBMAKE) -f tools/sim.mk SIM_BUILD=$(DPD_D_SIM) SIM_CPUS=$(DPD_D_SIM_CPUS) SIM_THREADS=$(DPD_D_SIM_THREADS) \
	    SIM_KIT='$(SIM_KIT) +define+DPD_REVISION_C' sim-verilator sim-four-state sim-random sim-random-init sim-unknown
	@runs=$$(grep -c '' $(DPD_D_SIM)/results.txt); passed=$$(grep -c '^PASS' $(DPD_D_SIM)/results.txt || true); \
	echo "$$passed of $$runs runs passed"; test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"

# LAYOUT
# The floorplan reads A0's released layout, so A0 is checked first.
# Synthesis comes first too, so that sign-off's own call of it does not
# build the netlist at the same time as the layout's.
dpd-d-floorplan dpd-d-pdn dpd-d-place dpd-d-cts dpd-d-grt dpd-d-route dpd-d-hold dpd-d-final: dpd-d-%: \
	    $(DPD_D_DIR)/design.json $(ECO_B_BASE)/final.def dpd-d-synth | a0-check-d
	$(DPD_D_SUBMAKE) $*

dpd-d-gds: dpd-d-final
	$(DPD_D_SUBMAKE) gds

dpd-d-picture: dpd-d-final
	$(DPD_D_SUBMAKE) picture

dpd-d-placed-picture: dpd-d-place
	$(DPD_D_SUBMAKE) placed-picture

$(DPD_D_PNR)/final.def $(DPD_D_PNR)/final.gds $(DPD_D_PNR)/final.v: dpd-d-gds ;
$(DPD_D_PNR)/place.def: dpd-d-place ;

# SIGN-OFF
dpd-d-early: dpd-d-place $(DPD_D_DIR)/design.json
	signoff run signoff/dpd_d.toml --early $(DPD_D_PNR)/place.def --out $(DPD_D_DIR)/early

dpd-d-signoff: dpd-d-gds dpd-d-synth $(DPD_D_DIR)/design.json
	taskset -c $(DPD_D_CPUS) signoff run signoff/dpd_d.toml -j 8 --out $(DPD_D_DIR)/signoff $(SIGNOFF_ARGS)

# The project's own checks, as on A0: floorplan, spares, clock trees, feed
# points, scan shift, equivalence and the bench, then the lockstep against
# C's RTL and its planted differences.
dpd-d-floorplan-check-placed: dpd-d-place
	$(DPD_D_SUBMAKE) check-floorplan

dpd-d-floorplan-check: dpd-d-final
	$(DPD_D_SUBMAKE) check-floorplan-final

dpd-d-spares: dpd-d-final
	$(DPD_D_SUBMAKE) check-spares-final

dpd-d-clocks: dpd-d-final
	$(DPD_D_SUBMAKE) check-clocks

# D's grid must give the feed points of A0's sign-off configuration.
dpd-d-feeds: dpd-d-pdn
	tclsh scripts/check_feeds.tcl signoff/dpd.toml $(DPD_D_PNR)/power_sources.toml

dpd-d-scan: dpd-d-final
	$(DPD_D_SUBMAKE) SCAN_DIR=$(CURDIR)/$(DPD_D_DIR)/scan SCAN_CPUS=$(DPD_D_CPUS) SCAN_THREADS=8 scan-sim

dpd-d-checks:
	@failed=0; for check in dpd-d-floorplan-check dpd-d-spares dpd-d-clocks dpd-d-feeds dpd-d-scan dpd-d-equiv \
	    dpd-d-sim dpd-d-lockstep dpd-d-lockstep-planted; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

# LEVER TRIALS
# A trial builds in a folder of its own, from a patch of a given commit and
# a settings file, and prices the workload with sign-off's power check alone,
# then counts the SRAM states on the same activity:
#   git show COMMIT:revision_d/dpd_d.patch > P
#   make dpd-d-power DPD_D_DIR=build/trial DPD_D_PATCHES="eco/dpd_b.patch eco/dpd_c.patch P"
dpd-d-power: dpd-d-gds dpd-d-synth $(DPD_D_DIR)/design.json
	taskset -c $(DPD_D_CPUS) signoff run signoff/dpd_d.toml -D build=$(DPD_D_DIR) --only power --out $(DPD_D_DIR)/power -j 4
	$(MAKE) --no-print-directory macro-states-d power-groups-d MACRO_STATES_D_SIGNOFF=$(DPD_D_DIR)/power \
	    MACRO_STATES_DIR=$(DPD_D_DIR)/states MACRO_STATES_CPUS=$(DPD_D_CPUS)
