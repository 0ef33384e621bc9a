# PHYSICAL FLOW
# Each stage reruns only when the content of its inputs changes: the hash files
# are rewritten on every call but keep their date unless the sum moves.
PNR_DIR ?= build/pnr
SYNTH_NETLIST ?= build/synth/dpd.v
FUNC_SDC ?= constraints/dpd_func.sdc
OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_SUMMARY = die|changed|regions|read registers|macros|supplies|endpoints|feeds|trees|scan|spares|setup|hold|area|congestion|antennas|drc|fill|limits
PNR_ENV = PNR_DIR=$(PNR_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) DESIGN_TOP=$(DESIGN_TOP) \
	GRADE_SETTINGS=$(GRADE_SETTINGS) OUTLINE_DEF=$(OUTLINE_DEF)

# A speed grade adds a settings file, read after flow/settings.tcl, and may
# take its outline and pins from a routed DEF. Both are empty for A0.
GRADE_SETTINGS ?=
OUTLINE_DEF ?=

SDC_FILES = $(sort $(FUNC_SDC) $(wildcard $(dir $(FUNC_SDC))*.sdc))
floorplan_inputs = flow/floorplan.tcl flow/common.tcl $(PNR_HOOKS) $(SYNTH_NETLIST) $(SDC_FILES) $(OUTLINE_DEF)
floorplan_settings = ALL STAGES|FLOORPLAN
pdn_inputs = flow/pdn.tcl flow/common.tcl $(PNR_HOOKS) flow/power_feeds.tcl $(PNR_DIR)/floorplan.def
pdn_settings = ALL STAGES|POWER GRID
place_inputs = flow/place.tcl flow/common.tcl $(PNR_HOOKS) flow/scan.tcl flow/spares.tcl $(SDC_FILES) $(PNR_DIR)/pdn.def
place_settings = ALL STAGES|PLACEMENT|GLOBAL ROUTE
cts_inputs = flow/cts.tcl flow/clock_branches.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILES) $(PNR_DIR)/place.def
cts_settings = ALL STAGES|CORNERS|CLOCK TREE
grt_inputs = flow/grt.tcl flow/common.tcl $(PNR_HOOKS) flow/spare_cover.tcl $(SDC_FILES) $(PNR_DIR)/cts.def
grt_settings = ALL STAGES|CORNERS|CLOCK TREE|GLOBAL ROUTE
route_inputs = flow/route.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILES) $(PNR_DIR)/grt.def
route_settings = ALL STAGES|CORNERS|DETAILED ROUTE
hold_inputs = flow/hold.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILES) $(PNR_DIR)/route.def
hold_settings = ALL STAGES|CORNERS|CLOCK TREE|DETAILED ROUTE
final_inputs = flow/final.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILES) $(PNR_DIR)/hold.def
final_settings = ALL STAGES|CORNERS|FINISH

.PRECIOUS: $(PNR_DIR)/%.hash
.PHONY: floorplan pdn place cts grt route hold final gds placed-picture picture check-floorplan check-spares \
	check-floorplan-final check-spares-final check-clocks check-feeds layout-checks FORCE
floorplan: $(PNR_DIR)/floorplan.def
pdn: $(PNR_DIR)/pdn.def
place: $(PNR_DIR)/place.def
cts: $(PNR_DIR)/cts.def
grt: $(PNR_DIR)/grt.def
route: $(PNR_DIR)/route.def
hold: $(PNR_DIR)/hold.def
final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $($*_inputs); awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($($*_settings))$$/) } keep' flow/settings.tcl $(GRADE_SETTINGS); } \
	    | md5sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(PNR_DIR)/floorplan.hash: $(SYNTH_NETLIST) $(OUTLINE_DEF)
$(PNR_DIR)/pdn.hash: $(PNR_DIR)/floorplan.def
$(PNR_DIR)/place.hash: $(PNR_DIR)/pdn.def
$(PNR_DIR)/cts.hash: $(PNR_DIR)/place.def
$(PNR_DIR)/grt.hash: $(PNR_DIR)/cts.def
$(PNR_DIR)/route.hash: $(PNR_DIR)/grt.def
$(PNR_DIR)/hold.hash: $(PNR_DIR)/route.def
$(PNR_DIR)/final.hash: $(PNR_DIR)/hold.def

$(PNR_DIR)/%.def: $(PNR_DIR)/%.hash
	$(PNR_ENV) $(PNR_RUN) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1 || { tail -30 $(PNR_DIR)/$*.log; exit 1; }
	@grep -E '^($(PNR_SUMMARY))' $(PNR_DIR)/$*.log || true

$(PNR_DIR)/place.v: $(PNR_DIR)/place.def
	@test -f $@

$(PNR_DIR)/final.v: $(PNR_DIR)/final.def
	@test -f $@

$(PNR_DIR)/final.spef: $(PNR_DIR)/final.def
	@test -f $@

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/place.def
	@test -f $@

$(PNR_DIR)/spare_chains.txt: $(PNR_DIR)/grt.def
	@test -f $@

# GDS
# The DEF is streamed with the kit's LEFs, and every cell takes its layout
# from the kit's GDS. The SRAM views hold empty placeholder cells of their bit
# array, which alone may stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(KIT_LIBS)/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist $(CAPTURE_MASTER)
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# $(1) folder of the routed DEF, whose GDS and log go beside it
define stream_gds
$(KLAYOUT) -b -r flow/gds.py -rd def_file=$(1)/final.def -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' \
    -rd out_file=$(1)/final.gds > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
@grep -h '^gds:' $(1)/gds.log
endef

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	$(call stream_gds,$(PNR_DIR))

# PICTURES
$(PNR_DIR)/placed.png: $(PNR_DIR)/place.def flow/picture.tcl
	PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
placed-picture: $(PNR_DIR)/placed.png

# The routed picture shows the cells coloured by unit, without the wires. The
# palette is cut to 128 colours to keep the image small.
MAGICK ?= magick
$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.py
	python3 flow/picture.py $< $(PNR_DIR)/final.svg $(GDS_LEFS)
	$(MAGICK) $(PNR_DIR)/final.svg +dither -colors 128 PNG8:$@
picture: $(PNR_DIR)/final.png

check-floorplan: $(PNR_DIR)/place.def
	PNR_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-spares: $(PNR_DIR)/place.def
	PNR_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/place.def $(OPENROAD) -no_init -exit scripts/spare_check.tcl

# CHECKS OF THE ROUTED LAYOUT
# Each check runs to its end, and the target fails if any of them failed.
CLOCK_CORNERS = slow typical fast

check-floorplan-final: $(PNR_DIR)/final.def
	PNR_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/final.def CHAINS=$(PNR_DIR)/spare_chains.txt \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-spares-final: $(PNR_DIR)/final.def
	PNR_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/final.def $(OPENROAD) -no_init -exit scripts/spare_check.tcl

check-clocks: $(PNR_DIR)/final.def
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  DEF=$(PNR_DIR)/final.def CORNER=$$corner FUNC_SDC=$(FUNC_SDC) $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl \
	    > $(PNR_DIR)/clocks.$$corner.log 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL|note|[0-9]+ passed)' $(PNR_DIR)/clocks.$$corner.log || tail -5 $(PNR_DIR)/clocks.$$corner.log; \
	done; exit $$failed

# The feed points in the sign-off configuration follow the power grid, which
# moves with the outline.
check-feeds: $(PNR_DIR)/pdn.def
	tclsh scripts/check_feeds.tcl signoff/dpd.toml $(PNR_DIR)/power_sources.toml

layout-checks:
	@failed=0; for check in check-floorplan-final check-spares-final check-clocks check-feeds; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed
