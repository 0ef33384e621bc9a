# DERIVATIVE DPD5
# Revision C's function at five memory terms, laid out anew on all layers in
# an outline of its own. Its RTL is A0's with B's, C's and its own patch
# applied, in a tree of its own, whose top module is dpd5. It takes A0's
# constraints and its own settings file, and builds in a folder of its own.
# A0's, B's, C's and the grade's stages read none of its files.
DPD5_DIR ?= build/dpd5
DPD5_TREE = $(DPD5_DIR)/tree
DPD5_PNR = $(DPD5_DIR)/pnr
DPD5_SYNTH = $(DPD5_DIR)/synth
DPD5_PATCHES = eco/dpd_b.patch eco/dpd_c.patch derivative/dpd5.patch
DPD5_SETTINGS = flow/settings_dpd5.tcl
DPD5_TERMS = 5
# dpd5 runs beside A0, B and C in make signoff, on the cores after A0's
# first seven, with the same thread counts.
DPD5_CPUS ?= $(call cpu_range,7,8)
DPD5_TOOL_CPUS ?= $(call cpu_range,8,4)

.PHONY: dpd5-rtl dpd5-synth dpd5-equiv-synth dpd5-four-terms dpd5-floorplan dpd5-pdn dpd5-place dpd5-cts dpd5-grt \
	dpd5-route dpd5-hold dpd5-final dpd5-gds dpd5-picture dpd5-placed-picture dpd5-early dpd5-signoff dpd5-checks \
	dpd5-equiv dpd5-scan dpd5-spares dpd5-floorplan-check dpd5-floorplan-check-placed dpd5-clocks dpd5-feeds \
	dpd5-check-mag0

$(DPD5_TREE)/rtl/dpd.f: $(DPD5_PATCHES) $(wildcard rtl/*)
	rm -rf $(DPD5_TREE)
	mkdir -p $(DPD5_TREE)
	cp -r rtl $(DPD5_TREE)/rtl
	for patch in $(DPD5_PATCHES); do patch -s -d $(DPD5_TREE) -p1 < $$patch; done
	for folder in constraints derivative flow model scripts tb tools Makefile; do \
	  ln -s $(CURDIR)/$$folder $(DPD5_TREE)/$$folder; \
	done

dpd5-rtl: $(DPD5_TREE)/rtl/dpd.f

# Every stage runs in the tree, whose rtl/ is the patched copy, with every
# path of the derivative given in full.
DPD5_SUBMAKE = $(MAKE) --no-print-directory -C $(DPD5_TREE) TOOL_CPUS=$(DPD5_TOOL_CPUS) PNR_CPUS=$(DPD5_CPUS) \
	DESIGN_TOP=dpd5 NUM_TERMS=$(DPD5_TERMS) SYNTH_DIR=$(CURDIR)/$(DPD5_SYNTH) EQUIV_DIR=$(CURDIR)/$(DPD5_DIR)/equiv \
	PNR_DIR=$(CURDIR)/$(DPD5_PNR) SYNTH_NETLIST=$(CURDIR)/$(DPD5_SYNTH)/dpd.v GRADE_SETTINGS=$(DPD5_SETTINGS)

# SYNTHESIS AND EQUIVALENCE
dpd5-synth: $(DPD5_TREE)/rtl/dpd.f
	$(DPD5_SUBMAKE) synth

dpd5-equiv-synth: $(DPD5_TREE)/rtl/dpd.f
	$(DPD5_SUBMAKE) equiv

# The routed netlist against dpd5's RTL.
dpd5-equiv: $(DPD5_TREE)/rtl/dpd.f
	$(DPD5_SUBMAKE) PLACED_NETLIST=$(CURDIR)/$(DPD5_PNR)/final.v equiv-placed

dpd5-check-mag0: dpd5-synth
	tclsh scripts/check_mag0.tcl $(DPD5_SYNTH)/dpd.v

# At four terms the derivative's RTL must equal C's: dpd5 synthesized with
# NUM_TERMS = 4 is proved against the reference of C's RTL.
DPD5_FOUR = $(DPD5_DIR)/four_terms
dpd5-four-terms: $(DPD5_TREE)/rtl/dpd.f $(ECO_C_DIR)/design.json
	$(MAKE) --no-print-directory -C $(DPD5_TREE) TOOL_CPUS=$(DPD5_TOOL_CPUS) DESIGN_TOP=dpd5 NUM_TERMS=4 \
	    SYNTH_DIR=$(CURDIR)/$(DPD5_FOUR)/synth synth
	$(MAKE) --no-print-directory -C $(ECO_C_TREE) TOOL_CPUS=$(DPD5_TOOL_CPUS) NUM_TERMS=4 \
	    EQUIV_DIR=$(CURDIR)/$(DPD5_FOUR)/equiv $(CURDIR)/$(DPD5_FOUR)/equiv/ref/ref.v
	$(MAKE) --no-print-directory -C $(ECO_C_TREE) -o $(CURDIR)/$(DPD5_FOUR)/synth/dpd.v TOOL_CPUS=$(DPD5_TOOL_CPUS) \
	    NUM_TERMS=4 REF_TOP=dpd DESIGN_TOP=dpd5 \
	    EQUIV_DIR=$(CURDIR)/$(DPD5_FOUR)/equiv SYNTH_DIR=$(CURDIR)/$(DPD5_FOUR)/synth \
	    PLACED_NETLIST=$(CURDIR)/$(DPD5_FOUR)/synth/dpd.v $(CURDIR)/$(DPD5_FOUR)/equiv/placed/pass

# LAYOUT
# Synthesis comes first, so that sign-off's own call of it does not build the
# netlist at the same time as the layout's.
dpd5-floorplan dpd5-pdn dpd5-place dpd5-cts dpd5-grt dpd5-route dpd5-hold dpd5-final: dpd5-%: $(DPD5_TREE)/rtl/dpd.f dpd5-synth
	$(DPD5_SUBMAKE) $*

dpd5-gds: dpd5-final
	$(DPD5_SUBMAKE) gds

dpd5-picture: dpd5-final
	$(DPD5_SUBMAKE) picture

dpd5-placed-picture: dpd5-place
	$(DPD5_SUBMAKE) placed-picture

$(DPD5_PNR)/final.def $(DPD5_PNR)/final.gds $(DPD5_PNR)/final.v: dpd5-gds ;
$(DPD5_PNR)/place.def: dpd5-place ;

# SIGN-OFF
# The design.json of dpd5 comes with the bench's run list, in
# flow/dpd5_bench.mk.
dpd5-early: dpd5-place $(DPD5_DIR)/design.json
	signoff run signoff/dpd5.toml --early $(DPD5_PNR)/place.def --out $(DPD5_DIR)/early

dpd5-signoff: dpd5-gds dpd5-synth $(DPD5_DIR)/design.json
	taskset -c $(DPD5_CPUS) signoff run signoff/dpd5.toml -j 8 --out $(DPD5_DIR)/signoff $(SIGNOFF_ARGS)

# The project's own checks, as on A0: floorplan, spares, clock trees, feed
# points, scan shift and equivalence.
dpd5-floorplan-check-placed: dpd5-place
	$(DPD5_SUBMAKE) check-floorplan

dpd5-floorplan-check: dpd5-final
	$(DPD5_SUBMAKE) check-floorplan-final

dpd5-spares: dpd5-final
	$(DPD5_SUBMAKE) check-spares-final

dpd5-clocks: dpd5-final
	$(DPD5_SUBMAKE) FUNC_SDC=constraints/dpd_func.sdc check-clocks

dpd5-feeds: dpd5-pdn
	tclsh scripts/check_feeds.tcl signoff/dpd5.toml $(DPD5_PNR)/power_sources.toml

dpd5-scan: dpd5-final
	$(DPD5_SUBMAKE) SCAN_DIR=$(CURDIR)/$(DPD5_DIR)/scan SCAN_CPUS=$(DPD5_CPUS) SCAN_THREADS=8 scan-sim

dpd5-checks:
	@failed=0; for check in dpd5-floorplan-check dpd5-spares dpd5-clocks dpd5-feeds dpd5-scan dpd5-equiv \
	    dpd5-four-terms dpd5-sim dpd5-sim-c5 dpd5-sim-mutant; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed
