# SPEED GRADE DPD_135
# Revision B's function laid out anew at 135 MHz (7.407 ns) in A0's slot.
# The grade is built from the patched RTL in B's tree, with constraints and
# settings of its own, in a folder of its own. Its floorplan takes the outline
# and the pins from A0's released layout, which a0-check confirms first.
# A0's and B's stages read none of the grade's files.
G135_DIR ?= build/dpd_135
G135_PNR = $(G135_DIR)/pnr
G135_SYNTH = $(G135_DIR)/synth
G135_SDC = constraints/dpd_135/dpd_func.sdc
G135_SETTINGS = flow/settings_135.tcl
G135_PERIOD_NS = 7.407
# The grade runs after A0 and B in make signoff, on A0's cores and thread count.
G135_CPUS ?= $(PNR_CPUS)
G135_SIM_CPUS ?= $(call cpu_range,8,4)

.PHONY: g135-rtl g135-synth g135-equiv-synth g135-sim g135-floorplan g135-place g135-cts g135-grt g135-final \
	g135-gds g135-layout g135-picture g135-early g135-signoff g135-checks g135-equiv g135-scan g135-spares \
	g135-floorplan-check g135-clocks g135-feeds

# The stages run in B's tree, whose rtl/ is the patched copy, with every path
# of the grade given in full.
G135_SUBMAKE = $(MAKE) --no-print-directory -C $(ECO_B_TREE) TOOL_CPUS=$(G135_CPUS) PNR_CPUS=$(G135_CPUS) \
	SYNTH_DIR=$(CURDIR)/$(G135_SYNTH) SYNTH_SDC=$(G135_SDC) EQUIV_DIR=$(CURDIR)/$(G135_DIR)/equiv \
	PNR_DIR=$(CURDIR)/$(G135_PNR) SYNTH_NETLIST=$(CURDIR)/$(G135_SYNTH)/dpd.v FUNC_SDC=$(G135_SDC) \
	GRADE_SETTINGS=$(G135_SETTINGS) OUTLINE_DEF=$(CURDIR)/$(ECO_B_BASE)/final.def

# DESIGN
# The sign-off configuration reads the patched copy, runs the bench with B's
# define, and clocks both domains at the grade's period.
$(G135_DIR)/design.json: design.json $(ECO_B_TREE)/rtl/dpd.f flow/dpd_135.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	design["files"] = ["$(ECO_B_TREE)/" + name for name in design["files"]]; \
	design["bench"]["defines"] = ["DPD_REVISION_B"]; \
	[clock.update(period_ns=$(G135_PERIOD_NS), target_ns=$(G135_PERIOD_NS)) for clock in design["clocks"]]; \
	design["flow"]["sdc"] = ["constraints/dpd_135/dpd_func.sdc", "constraints/dpd_135/dpd_shift.sdc"]; \
	json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

g135-rtl: $(ECO_B_TREE)/rtl/dpd.f $(G135_DIR)/design.json

# SYNTHESIS AND EQUIVALENCE
g135-synth: $(ECO_B_TREE)/rtl/dpd.f
	$(G135_SUBMAKE) synth

g135-equiv-synth: $(ECO_B_TREE)/rtl/dpd.f
	$(G135_SUBMAKE) equiv

# The routed netlist against the patched RTL.
g135-equiv: $(ECO_B_TREE)/rtl/dpd.f
	$(G135_SUBMAKE) PLACED_NETLIST=$(CURDIR)/$(G135_PNR)/final.v equiv-placed

# SIMULATOR SUITE
# Every run of the suite at the grade's period with B's define, which rides
# on the kit's model list as in B's own runs.
g135-sim: $(ECO_B_TREE)/rtl/dpd.f
	rm -rf $(G135_DIR)/sim
	$(G135_SUBMAKE) SIM_BUILD=$(CURDIR)/$(G135_DIR)/sim SIM_CPUS=$(G135_SIM_CPUS) SIM_PERIOD_NS=$(G135_PERIOD_NS) \
	    SIM_KIT='$(SIM_KIT) +define+DPD_REVISION_B' sim

# LAYOUT
# The grade's floorplan reads A0's released layout, so A0 is checked first.
# Synthesis comes first too, so that sign-off's own call of it does not
# build the netlist at the same time as the layout's.
g135-floorplan g135-place g135-cts g135-grt g135-final: g135-%: $(ECO_B_TREE)/rtl/dpd.f $(ECO_B_BASE)/final.def g135-synth \
	    | a0-check-135
	$(G135_SUBMAKE) $*

g135-gds: g135-final
	$(G135_SUBMAKE) gds

g135-layout: g135-gds

g135-picture: g135-final
	$(G135_SUBMAKE) picture

$(G135_PNR)/final.def $(G135_PNR)/final.gds $(G135_PNR)/final.v: g135-gds ;
$(G135_PNR)/place.def: g135-place ;

# SIGN-OFF
g135-early: g135-place $(G135_DIR)/design.json
	signoff run signoff/dpd_135.toml --early $(G135_PNR)/place.def --out $(G135_DIR)/early

g135-signoff: g135-gds g135-synth $(G135_DIR)/design.json
	taskset -c $(G135_CPUS) signoff run signoff/dpd_135.toml -j 8 --out $(G135_DIR)/signoff $(SIGNOFF_ARGS)

# The project's own checks, as on A0: floorplan, spares, clock trees, feed
# points, scan shift, equivalence and the simulator suite.
g135-floorplan-check: g135-final
	$(G135_SUBMAKE) check-floorplan-final

g135-spares: g135-final
	$(G135_SUBMAKE) check-spares-final

g135-clocks: g135-final
	$(G135_SUBMAKE) check-clocks

# The grade's grid must give the feed points of A0's sign-off configuration.
g135-feeds: g135-final
	tclsh scripts/check_feeds.tcl signoff/dpd.toml $(G135_PNR)/power_sources.toml

g135-scan: g135-final
	$(G135_SUBMAKE) SCAN_DIR=$(CURDIR)/$(G135_DIR)/scan SCAN_CPUS=$(G135_CPUS) SCAN_THREADS=8 scan-sim

g135-checks:
	@failed=0; for check in g135-floorplan-check g135-spares g135-clocks g135-feeds g135-scan g135-equiv g135-sim; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed
