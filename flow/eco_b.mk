# REVISION B
# The stepping is a script on A0's routed database. The patched RTL is built in
# a tree of its own, where rtl/ is the patched copy and every other folder is
# the project's, so that synthesis and equivalence run as they do for A0.
ECO_B_DIR ?= build/eco_b
ECO_B_BASE ?= build/pnr
ECO_B_TREE = $(ECO_B_DIR)/tree
ECO_B_CPUS ?= $(call cpu_range,12,3)
ECO_B_THREADS ?= 3
ECO_B_PATCH = eco/dpd_b.patch

.PHONY: eco-b-rtl eco-b-synth eco-b eco-b-gds eco-b-equiv eco-b-sim eco-b-xor eco-b-scan eco-b-signoff

$(ECO_B_TREE)/rtl/dpd.f: $(ECO_B_PATCH) $(wildcard rtl/*)
	rm -rf $(ECO_B_TREE)
	mkdir -p $(ECO_B_TREE)
	cp -r rtl $(ECO_B_TREE)/rtl
	patch -s -d $(ECO_B_TREE) -p1 < $(ECO_B_PATCH)
	for folder in constraints design.json flow model scripts tb tools Makefile; do \
	  ln -s $(CURDIR)/$$folder $(ECO_B_TREE)/$$folder; \
	done

# The sign-off configuration of B reads the patched copy and runs the bench
# with the rounding of revision B.
$(ECO_B_DIR)/design.json: design.json $(ECO_B_TREE)/rtl/dpd.f
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	design["files"] = ["$(ECO_B_TREE)/" + name for name in design["files"]]; \
	design["bench"]["defines"] = ["DPD_REVISION_B"]; \
	json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

eco-b-rtl: $(ECO_B_TREE)/rtl/dpd.f $(ECO_B_DIR)/design.json

# Synthesis of the patched RTL gives the netlist that the sign-off
# configuration compares with, and the hints of the equivalence proof.
ECO_B_SUBMAKE = $(MAKE) --no-print-directory -C $(ECO_B_TREE) TOOL_CPUS=$(ECO_B_CPUS) \
	SYNTH_DIR=$(CURDIR)/$(ECO_B_DIR)/synth EQUIV_DIR=$(CURDIR)/$(ECO_B_DIR)/equiv

eco-b-synth: $(ECO_B_TREE)/rtl/dpd.f
	$(ECO_B_SUBMAKE) synth

# The testbench runs with the rounding of revision B switched on. The define
# rides on the kit's model list, which is the one source variable that is not
# also a prerequisite. Every run must pass.
ECO_B_SIM = $(CURDIR)/$(ECO_B_DIR)/sim

eco-b-sim: $(ECO_B_TREE)/rtl/dpd.f
	rm -rf $(ECO_B_SIM)
	$(ECO_B_SUBMAKE) SIM_BUILD=$(ECO_B_SIM) SIM_CPUS=$(ECO_B_CPUS) SIM_THREADS=$(ECO_B_THREADS) \
	    SIM_KIT='$(SIM_KIT) +define+DPD_REVISION_B' sim-verilator
	@runs=$$(wc -l < $(ECO_B_SIM)/runs.txt); passed=$$(grep -c '^PASS' $(ECO_B_SIM)/results.txt || true); \
	echo "$$passed of $$runs runs passed"; test "$$passed" -eq "$$runs"

# LAYOUT
$(ECO_B_DIR)/final.def: flow/eco_b.tcl flow/common.tcl flow/settings.tcl $(ECO_B_BASE)/final.def
	@mkdir -p $(@D)
	PNR_DIR=$(ECO_B_BASE) ECO_DIR=$(ECO_B_DIR) ECO_THREADS=$(ECO_B_THREADS) FUNC_SDC=$(FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    taskset -c $(ECO_B_CPUS) $(PNR) -no_init -no_splash -exit flow/eco_b.tcl > $(ECO_B_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_B_DIR)/eco.log; exit 1; }
	@grep -E '^(eco|drc|antennas|setup|hold|changed|limits|area):' $(ECO_B_DIR)/eco.log

eco-b: $(ECO_B_DIR)/final.def

# The GDS is streamed by A0's script with A0's views.
$(ECO_B_DIR)/final.gds: $(ECO_B_DIR)/final.def flow/gds.py
	$(KLAYOUT) -b -r flow/gds.py -rd def_file=$< -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' \
	    -rd out_file=$@ > $(ECO_B_DIR)/gds.log 2>&1 || { tail -20 $(ECO_B_DIR)/gds.log; exit 1; }
	@grep -h '^gds:' $(ECO_B_DIR)/gds.log

eco-b-gds: $(ECO_B_DIR)/final.gds

# The routed netlist of the stepping against the patched RTL.
eco-b-equiv: $(ECO_B_DIR)/final.def $(ECO_B_TREE)/rtl/dpd.f
	$(ECO_B_SUBMAKE) PLACED_NETLIST=$(CURDIR)/$(ECO_B_DIR)/final.v equiv-placed

# Every layer below Metal1 must match A0's GDS shape for shape.
eco-b-xor: $(ECO_B_DIR)/final.gds $(ECO_B_BASE)/final.gds
	taskset -c $(ECO_B_CPUS) $(KLAYOUT) -b -r scripts/xor_base_layers.py -rd first=$(ECO_B_BASE)/final.gds -rd second=$< \
	    -rd threads=$(ECO_B_THREADS) -rd report=$(ECO_B_DIR)/xor.txt

eco-b-signoff: $(ECO_B_DIR)/final.gds $(ECO_B_DIR)/design.json eco-b-synth
	taskset -c $(ECO_B_CPUS) signoff run signoff/dpd_b.toml -j 4 --out $(ECO_B_DIR)/signoff

# The stepping leaves the chains as A0 stitched them, so B's netlist shifts
# with A0's chain list.
eco-b-scan: $(ECO_B_DIR)/final.def
	$(MAKE) --no-print-directory -o $(ECO_B_BASE)/spare_chains.txt SCAN_NETLIST=$(ECO_B_DIR)/final.v \
	    SCAN_CHAINS=$(ECO_B_BASE)/spare_chains.txt SCAN_DIR=$(ECO_B_DIR)/scan SCAN_CPUS=$(ECO_B_CPUS) \
	    SCAN_THREADS=$(ECO_B_THREADS) scan-sim

# The spares that the stepping took are read from its own list, and every
# other spare is held to A0's rules.
eco-b-spares: $(ECO_B_DIR)/final.def
	PNR_DIR=$(ECO_B_DIR) DEF=$(ECO_B_DIR)/final.def CONSUMED=$(ECO_B_DIR)/consumed_spares.txt \
	    taskset -c $(ECO_B_CPUS) $(OPENROAD) -no_init -exit scripts/spare_check.tcl
