# REVISION C
# C is a script on B's routed database, as B is on A0's. Its RTL is A0's
# with B's patch and then C's applied, in a tree of its own.
ECO_C_DIR ?= build/eco_c
ECO_C_BASE ?= $(ECO_B_DIR)
ECO_C_TREE = $(ECO_C_DIR)/tree
ECO_C_CPUS ?= $(call cpu_range,8,4)
ECO_C_THREADS ?= 3
ECO_C_PATCHES = eco/dpd_b.patch eco/dpd_c.patch
ECO_C_RUNS = tb/revision_c_runs.txt

.PHONY: b-identity b-check eco-c-rtl eco-c-synth eco-c eco-c-gds eco-c-equiv eco-c-sim eco-c-sim-b eco-c-xor \
	eco-c-scan eco-c-spares eco-c-signoff eco-c-picture early-c signoff-c

# The tree's design.json lists every bench run of C, so that the simulator
# runs them there. Sign-off takes twelve runs at most, so its copy holds the
# nine of A0 and B and the first runs of C's list, which together cover
# every case of the list. It also points at the tree's RTL and switches the
# bench to C.
SIGNOFF_RUN_LIMIT = 12

define c_design
import json, sys
design = json.load(open("design.json"))
runs = [line.strip() for line in open("$(ECO_C_RUNS)") if line.strip()]
plusargs = design["bench"]["plusargs"]
design["bench"]["plusargs"] = plusargs + runs
json.dump(design, open(sys.argv[1], "w"), indent=2)
design["bench"]["plusargs"] = (plusargs + runs)[:$(SIGNOFF_RUN_LIMIT)]
design["files"] = ["$(ECO_C_TREE)/" + name for name in design["files"]]
design["bench"]["defines"] = ["DPD_REVISION_C"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export c_design

$(ECO_C_TREE)/rtl/dpd.f: $(ECO_C_PATCHES) $(wildcard rtl/*)
	rm -rf $(ECO_C_TREE)
	mkdir -p $(ECO_C_TREE)
	cp -r rtl $(ECO_C_TREE)/rtl
	for patch in $(ECO_C_PATCHES); do patch -s -d $(ECO_C_TREE) -p1 < $$patch; done
	for folder in constraints flow model scripts tb tools Makefile; do \
	  ln -s $(CURDIR)/$$folder $(ECO_C_TREE)/$$folder; \
	done

$(ECO_C_DIR)/design.json: design.json $(ECO_C_RUNS) $(ECO_C_TREE)/rtl/dpd.f
	python3 -c "$$c_design" $(ECO_C_TREE)/design.json $@

eco-c-rtl: $(ECO_C_DIR)/design.json

ECO_C_SUBMAKE = $(MAKE) --no-print-directory -C $(ECO_C_TREE) TOOL_CPUS=$(ECO_C_CPUS) \
	SYNTH_DIR=$(CURDIR)/$(ECO_C_DIR)/synth EQUIV_DIR=$(CURDIR)/$(ECO_C_DIR)/equiv

eco-c-synth: $(ECO_C_DIR)/design.json
	$(ECO_C_SUBMAKE) synth

# BENCH
# Every run of C's list passes on C's RTL with C's define, and the same
# bench fails on B's RTL.
ECO_C_SIM = $(CURDIR)/$(ECO_C_DIR)/sim
ECO_C_SIM_ON_B = $(CURDIR)/$(ECO_C_DIR)/sim_on_b
ECO_C_DEFINE = SIM_KIT='$(SIM_KIT) +define+DPD_REVISION_C'

eco-c-sim: $(ECO_C_DIR)/design.json
	rm -rf $(ECO_C_SIM)
	$(ECO_C_SUBMAKE) SIM_BUILD=$(ECO_C_SIM) SIM_CPUS=$(ECO_C_CPUS) SIM_THREADS=$(ECO_C_THREADS) $(ECO_C_DEFINE) \
	    sim-verilator sim-four-state
	@runs=$$(grep -c '' $(ECO_C_SIM)/results.txt); passed=$$(grep -c '^PASS' $(ECO_C_SIM)/results.txt || true); \
	echo "$$passed of $$runs runs passed"; test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"

eco-c-sim-b: $(ECO_C_DIR)/design.json $(ECO_B_TREE)/rtl/dpd.f
	rm -rf $(ECO_C_SIM_ON_B)
	$(ECO_C_SUBMAKE) SIM_BUILD=$(ECO_C_SIM_ON_B) SIM_CPUS=$(ECO_C_CPUS) SIM_THREADS=$(ECO_C_THREADS) $(ECO_C_DEFINE) \
	    SIM_RTL="$(addprefix $(CURDIR)/$(ECO_B_TREE)/,$(shell cat rtl/dpd.f))" sim-verilator
	@runs=$$(grep -c '' $(ECO_C_SIM_ON_B)/results.txt); failed=$$(grep -c '^FAIL' $(ECO_C_SIM_ON_B)/results.txt || true); \
	echo "$$failed of $$runs runs fail on B's RTL"; test "$$runs" -gt 0 && test "$$failed" -gt 0

# B RELEASE IDENTITY
# C steps the B database that was released. The digests of its routed DEF,
# netlist and GDS are kept in runs/, and the stepping and its checks stop
# when the rebuilt B differs from them.
B_IDENTITY = runs/b_identity.sha256

b-identity: $(addprefix $(ECO_C_BASE)/,$(RELEASE_FILES))
	$(call write_identity,B,$(ECO_C_BASE),$(B_IDENTITY))

b-check: $(addprefix $(ECO_C_BASE)/,$(RELEASE_FILES))
	$(call check_identity,B,$(ECO_C_BASE),$(B_IDENTITY),$(ECO_C_DIR))

# LAYOUT
# B's database, parasitics and spare list come with its DEF, which has the rule.
ECO_C_SCRIPTS = flow/eco_c.tcl flow/stepping.tcl flow/common.tcl flow/settings.tcl $(PNR_HOOKS) $(FUNC_SDC)
ECO_C_BASE_FILES = $(addprefix $(ECO_C_BASE)/,final.odb final_slow.spef final_fast.spef consumed_spares.txt)

$(ECO_C_DIR)/layout.sha256: $(ECO_C_SCRIPTS) $(ECO_C_BASE)/final.def FORCE | b-check
	$(call stamp,$(ECO_C_SCRIPTS) $(ECO_C_BASE_FILES),ECO_C_THREADS=$(ECO_C_THREADS))

$(ECO_C_DIR)/final.def: $(ECO_C_DIR)/layout.sha256
	@mkdir -p $(@D)
	PNR_DIR=$(ECO_C_BASE) ECO_DIR=$(ECO_C_DIR) BASE_SPARES=$(ECO_C_BASE)/consumed_spares.txt ECO_THREADS=$(ECO_C_THREADS) \
	    FUNC_SDC=$(FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    taskset -c $(ECO_C_CPUS) $(PNR) -no_init -no_splash -exit flow/eco_c.tcl > $(ECO_C_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_C_DIR)/eco.log; exit 1; }
	@grep -E '^(eco|before|changed|drc|antennas|setup|hold|limits|area):' $(ECO_C_DIR)/eco.log

eco-c: $(ECO_C_DIR)/final.def

$(ECO_C_DIR)/final.gds: $(ECO_C_DIR)/final.def flow/gds.py
	$(call stream_gds,$(ECO_C_DIR))

eco-c-gds: $(ECO_C_DIR)/final.gds

# CHECKS
eco-c-equiv: $(ECO_C_DIR)/final.def $(ECO_C_DIR)/design.json
	$(ECO_C_SUBMAKE) PLACED_NETLIST=$(CURDIR)/$(ECO_C_DIR)/final.v equiv-placed

# Every layer below Metal1 must match A0's GDS shape for shape.
eco-c-xor: $(ECO_C_DIR)/final.gds $(ECO_B_BASE)/final.gds a0-check-c
	taskset -c $(ECO_C_CPUS) $(KLAYOUT) -b -r scripts/xor_base_layers.py -rd first=$(ECO_B_BASE)/final.gds -rd second=$< \
	    -rd threads=$(ECO_C_THREADS) -rd report=$(ECO_C_DIR)/xor.txt

eco-c-scan: $(ECO_C_DIR)/final.def
	$(MAKE) --no-print-directory -o $(ECO_B_BASE)/spare_chains.txt SCAN_NETLIST=$(ECO_C_DIR)/final.v \
	    SCAN_CHAINS=$(ECO_B_BASE)/spare_chains.txt SCAN_DIR=$(ECO_C_DIR)/scan SCAN_CPUS=$(ECO_C_CPUS) \
	    SCAN_THREADS=$(ECO_C_THREADS) scan-sim

# The spares that B and C took are read from C's list, and the check reports
# what each group has left.
eco-c-spares: $(ECO_C_DIR)/final.def
	PNR_DIR=$(ECO_C_DIR) DEF=$(ECO_C_DIR)/final.def CONSUMED=$(ECO_C_DIR)/consumed_spares.txt \
	    STEPPING=$(ECO_C_DIR)/stepping_spares.txt \
	    taskset -c $(ECO_C_CPUS) $(OPENROAD) -no_init -exit scripts/spare_check.tcl

eco-c-signoff: $(ECO_C_DIR)/final.gds $(ECO_C_DIR)/design.json eco-c-synth
	taskset -c $(ECO_C_CPUS) signoff run signoff/dpd_c.toml -j 4 --out $(ECO_C_DIR)/signoff $(SIGNOFF_ARGS)

early-c: $(ECO_C_DIR)/final.def $(ECO_C_DIR)/design.json
	signoff run signoff/dpd_c.toml --early $< --out $(ECO_C_DIR)/early


# The picture marks the spares that C took and the wires of the nets that it
# rerouted.
$(ECO_C_DIR)/stepping.png: $(ECO_C_DIR)/final.def flow/picture_eco.py
	python3 flow/picture_eco.py $< $(ECO_C_DIR)/stepping_spares.txt $(ECO_C_DIR)/rerouted_nets.txt \
	    $(ECO_C_DIR)/stepping.svg "Revision C" $(GDS_LEFS)
	$(MAGICK) $(ECO_C_DIR)/stepping.svg +dither -colors 128 PNG8:$@

eco-c-picture: $(ECO_C_DIR)/stepping.png
