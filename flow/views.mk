# HAND-OFF VIEWS
# The views are taken from the final layout. Copies are rewritten only when
# their content differs, and the abstract and the timing models rerun only
# when the hash of their inputs moves.
PNR_DIR ?= build/pnr
VIEWS_DIR ?= build/views
VIEW_CPUS ?= 8-11
VIEW_THREADS ?= 4
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEF_CORNER = typ_1p20V_25C
STA ?= sta
OPENROAD ?= openroad

VIEW_SDC = $(patsubst constraints/%,$(VIEWS_DIR)/%,$(wildcard constraints/*.sdc))
MODEL_SDC = $(VIEWS_DIR)/model/dpd_func.sdc $(VIEWS_DIR)/model/dpd_common.sdc
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dpd_$(corner).lib)
VIEW_FILES = $(VIEWS_DIR)/dpd.gds $(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd_$(SPEF_CORNER).spef \
	$(VIEWS_DIR)/dpd.lef $(VIEW_LIBERTY) $(VIEW_SDC)
VIEW_ENV = PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_THREADS=$(VIEW_THREADS) SPEF=$(PNR_DIR)/route.spef
VIEW_INPUTS = flow/views.tcl flow/settings.tcl flow/common.tcl $(PNR_DIR)/final.odb
MODEL_INPUTS = $(VIEW_INPUTS) $(PNR_DIR)/route.spef $(MODEL_SDC)

.PHONY: views
.PRECIOUS: $(VIEWS_DIR)/model_%.sha256

define copy_view
@mkdir -p $(@D)
@cmp -s $< $@ || { cp $< $@; echo "views: $@ from $<"; }
endef

# COPIES
$(VIEWS_DIR)/dpd.gds: $(PNR_DIR)/final.gds FORCE
	$(copy_view)

$(VIEWS_DIR)/dpd.v: $(PNR_DIR)/final.v FORCE
	$(copy_view)

$(VIEWS_DIR)/dpd_$(SPEF_CORNER).spef: $(PNR_DIR)/route.spef FORCE
	$(copy_view)

$(VIEWS_DIR)/%.sdc: constraints/%.sdc FORCE
	$(copy_view)

# CONSTRAINTS OF THE TIMING MODELS
$(VIEWS_DIR)/model/%.sdc: constraints/%.sdc FORCE
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@.new
	@! grep -n 'set_driving_cell' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ABSTRACT AND TIMING MODELS
# Each runs in a session of its own on the cores set aside for the views.
$(VIEWS_DIR)/lef.sha256: $(PNR_DIR)/final.def $(VIEW_INPUTS) FORCE
	$(call stamp,$(VIEW_INPUTS))

$(VIEWS_DIR)/model_%.sha256: $(PNR_DIR)/final.def $(MODEL_INPUTS) FORCE
	$(call stamp,$(MODEL_INPUTS),$*)

$(VIEWS_DIR)/dpd.lef $(VIEW_LIBERTY): private PNR_CPUS = $(VIEW_CPUS)

$(VIEWS_DIR)/dpd.lef: $(VIEWS_DIR)/lef.sha256
	$(VIEW_ENV) VIEW=lef $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }
	@test -s $@
	@grep -h '^abstract:' $(VIEWS_DIR)/lef.log

$(VIEWS_DIR)/dpd_%.lib: $(VIEWS_DIR)/model_%.sha256
	$(VIEW_ENV) VIEW=$* $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }
	@test -s $@
	@grep -h '^model' $(VIEWS_DIR)/model_$*.log

# CHECKS
# The models are read in the static timer and the abstract in OpenROAD, and
# each is held to the ports of the routed netlist.
views: $(VIEW_FILES)
	NETLIST=$(VIEWS_DIR)/dpd.v VIEW_CHECK=liberty LIBERTY="$(VIEW_LIBERTY)" \
	    taskset -c $(VIEW_CPUS) $(STA) -no_init -no_splash -exit flow/check_views.tcl
	NETLIST=$(VIEWS_DIR)/dpd.v VIEW_CHECK=lef LEF=$(VIEWS_DIR)/dpd.lef \
	    taskset -c $(VIEW_CPUS) $(OPENROAD) -no_init -exit flow/check_views.tcl
