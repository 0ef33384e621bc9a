# PHYSICAL FLOW
# Each stage reruns only when the content of its inputs changes: the hash files
# are rewritten on every call but keep their date unless the sum moves.
PNR_DIR ?= build/pnr
SYNTH_NETLIST ?= build/synth/dpd.v
FUNC_SDC ?= constraints/dpd_func.sdc
OPENROAD ?= openroad
PNR_SUMMARY = die|regions|read registers|macros|supplies|endpoints|feeds|trees|scan|spares|setup|hold|area|congestion
PNR_ENV = PNR_DIR=$(PNR_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC)

SDC_FILES = $(sort $(FUNC_SDC) $(wildcard $(dir $(FUNC_SDC))*.sdc))
floorplan_inputs = flow/floorplan.tcl flow/common.tcl $(SYNTH_NETLIST) $(SDC_FILES)
floorplan_settings = ALL STAGES|FLOORPLAN
pdn_inputs = flow/pdn.tcl flow/common.tcl flow/power_feeds.tcl $(PNR_DIR)/floorplan.def
pdn_settings = ALL STAGES|POWER GRID
place_inputs = flow/place.tcl flow/common.tcl flow/scan.tcl flow/spares.tcl $(SDC_FILES) $(PNR_DIR)/pdn.def
place_settings = ALL STAGES|PLACEMENT

.PRECIOUS: $(PNR_DIR)/%.hash
.PHONY: floorplan pdn place placed-picture check-floorplan check-spares FORCE
floorplan: $(PNR_DIR)/floorplan.def
pdn: $(PNR_DIR)/pdn.def
place: $(PNR_DIR)/place.def

$(PNR_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@cat $($*_inputs) > $@.text
	@awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($($*_settings))$$/) } keep' flow/settings.tcl >> $@.text
	@md5sum < $@.text > $@.new
	@rm $@.text
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/pdn.hash: $(PNR_DIR)/floorplan.def
$(PNR_DIR)/place.hash: $(PNR_DIR)/pdn.def

$(PNR_DIR)/%.def: $(PNR_DIR)/%.hash
	$(PNR_ENV) $(PNR_RUN) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1 || { tail -30 $(PNR_DIR)/$*.log; exit 1; }
	@grep -E '^($(PNR_SUMMARY))' $(PNR_DIR)/$*.log || true

$(PNR_DIR)/place.v: $(PNR_DIR)/place.def
	@test -f $@

$(PNR_DIR)/placed.png: $(PNR_DIR)/place.def flow/picture.tcl
	PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
placed-picture: $(PNR_DIR)/placed.png

check-floorplan: $(PNR_DIR)/place.def
	PNR_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-spares: $(PNR_DIR)/place.def
	PNR_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/place.def $(OPENROAD) -no_init -exit scripts/spare_check.tcl
