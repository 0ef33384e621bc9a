# HAND-OFF VIEWS
# Each revision's views come from its own routed database. Only the target
# views brings the layouts up to date; the rules below read them as they
# stand. Copies are rewritten only when their
# content differs, and every session reruns only when the hash of its inputs
# moves.
VIEWS_DIR ?= build/views
VIEWS_A0 ?= $(PNR_DIR)
VIEWS_A0_SPEF ?= $(VIEWS_A0)/final.spef
VIEWS_B ?= $(ECO_B_DIR)
VIEWS_B_SPEF ?= $(VIEWS_B)/final.spef
VIEW_CPUS ?= $(call cpu_range,8,4)
VIEW_THREADS ?= 4
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_REVISIONS = a0 b dpd_135 c dpd5 dpd_d dpd_e dpd_d1 dpd5_1 dpd_e1 dpd_135_1
STA ?= sta
OPENROAD ?= openroad

views_layout_a0 = $(VIEWS_A0)
views_spef_a0 = $(VIEWS_A0_SPEF)
views_layout_b = $(VIEWS_B)
views_spef_b = $(VIEWS_B_SPEF)
views_layout_dpd_135 = $(G135_PNR)
views_spef_dpd_135 = $(G135_PNR)/final.spef
views_layout_c = $(ECO_C_DIR)
views_spef_c = $(ECO_C_DIR)/final.spef
views_layout_dpd5 = $(DPD5_PNR)
views_spef_dpd5 = $(DPD5_PNR)/final.spef
views_layout_dpd_d = $(DPD_D_PNR)
views_spef_dpd_d = $(DPD_D_PNR)/final.spef
views_layout_dpd_e = $(DPD_E_PNR)
views_spef_dpd_e = $(DPD_E_PNR)/final.spef
views_layout_dpd_d1 = $(DPD_D1_DIR)
views_spef_dpd_d1 = $(DPD_D1_DIR)/final.spef
views_layout_dpd5_1 = $(dpd5_1_DIR)
views_spef_dpd5_1 = $(dpd5_1_DIR)/final.spef
views_layout_dpd_e1 = $(dpd_e1_DIR)
views_spef_dpd_e1 = $(dpd_e1_DIR)/final.spef
views_layout_dpd_135_1 = $(dpd_135_1_DIR)
views_spef_dpd_135_1 = $(dpd_135_1_DIR)/final.spef

# CELL NAMES
# Every file of a revision, the macro of its abstract and the cell of its
# models are named after its top module.
views_cell_a0 = dpd
views_cell_b = dpd
views_cell_c = dpd
views_cell_dpd_135 = dpd
views_cell_dpd5 = dpd5
views_cell_dpd_d = dpd
views_cell_dpd_e = dpd
views_cell_dpd_d1 = dpd
views_cell_dpd5_1 = dpd5
views_cell_dpd_e1 = dpd
views_cell_dpd_135_1 = dpd

# The 135 MHz grade and its stepping have constraints of their own, which
# only their own stamps read. Every other revision shares the project's.
views_constraints_a0 = constraints
views_constraints_b = constraints
views_constraints_c = constraints
views_constraints_dpd5 = constraints
views_constraints_dpd_d = constraints
views_constraints_dpd_e = constraints
views_constraints_dpd_d1 = constraints
views_constraints_dpd5_1 = constraints
views_constraints_dpd_e1 = constraints
views_constraints_dpd_135 = constraints/dpd_135
views_constraint_files_dpd_135 = $(sort $(wildcard constraints/dpd_135/*.sdc))
views_constraints_dpd_135_1 = constraints/dpd_135
views_constraint_files_dpd_135_1 = $(views_constraint_files_dpd_135)

# dpd_e's capture SRAM is named in its own settings, which every session of
# its views and of its stepping's reads, so the settings join the inputs of
# each session's stamp.
views_settings_dpd_e = $(DPD_E_SETTINGS)
views_settings_dpd_e1 = $(DPD_E_SETTINGS)

# The slow and fast corners take the nominal extraction with its capacitance
# scaled, by the factors that the flow's settings give for sign-off.
capacitance = $(shell echo 'source flow/settings.tcl; puts [dict get $$corner_capacitance $(1)]' | tclsh)
capacitance_slow_1p08V_125C = $(call capacitance,slow)
capacitance_typ_1p20V_25C = 1
capacitance_fast_1p32V_m40C = $(call capacitance,fast)

# The hand-off SDC must give every port the slack that the project's
# constraints give it, within the rounding of its clock figures to 1 ps.
SDC_TOLERANCE = 0.001

VIEW_SCRIPTS = flow/views.tcl flow/settings.tcl flow/common.tcl
SDC_SCRIPTS = flow/views_sdc.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

.PHONY: views $(foreach revision,$(VIEW_REVISIONS),views-$(revision))

# $(1) source
define copy_view
@mkdir -p $(@D)
@test -f $(1) || { echo "views: $(1) is missing"; exit 1; }
@cmp -s $(1) $@ || { cp $(1) $@; echo "views: $@ from $(1)"; }
endef

# $(1) log, then the session's command line
define view_session
@mkdir -p $(dir $(1))
$(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# LAYOUT AND PARASITICS
# $(1) revision
define revision_copies
$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).gds: FORCE
	$$(call copy_view,$$(views_layout_$(1))/final.gds)

$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).v: FORCE
	$$(call copy_view,$$(views_layout_$(1))/final.v)

# Only the unit line of the routed SPEF changes, and the copy must differ from
# it in that line alone.
$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_%.spef: FORCE
	@mkdir -p $$(@D)
	@test -f $$(views_spef_$(1)) || { echo "views: $$(views_spef_$(1)) is missing"; exit 1; }
	@test -n "$$(capacitance_$$*)" || { echo "views: no capacitance factor for $$*"; exit 1; }
	@grep -q '^\*C_UNIT 1 PF$$$$' $$(views_spef_$(1)) || { echo "views: $$(views_spef_$(1)) is not in 1 PF"; exit 1; }
	@sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(capacitance_$$*) PF/' $$(views_spef_$(1)) > $$@.new
	@test $$$$(diff $$(views_spef_$(1)) $$@.new | grep -c '^[<>]') -eq $$(if $$(filter 1,$$(capacitance_$$*)),0,2) \
	    || { rm $$@.new; echo "views: $$@ differs from $$(views_spef_$(1)) in more than its unit line"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: $$@ with C_UNIT $$(capacitance_$$*) PF"; fi
endef

# ABSTRACT
# $(1) revision
define revision_abstract
$(VIEWS_DIR)/work/$(1)/lef.sha256: FORCE
	$$(call stamp,$(VIEW_SCRIPTS) $$(views_settings_$(1)) $$(views_layout_$(1))/final.odb)

$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).lef: private PNR_CPUS = $$(VIEW_CPUS)
$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).lef: $(VIEWS_DIR)/work/$(1)/lef.sha256
	$$(call view_session,$(VIEWS_DIR)/work/$(1)/lef.log,GRADE_SETTINGS=$$(views_settings_$(1)) VIEW=lef CELL=$(views_cell_$(1)) \
	    VIEW_THREADS=$$(VIEW_THREADS) DATABASE=$$(views_layout_$(1))/final.odb LEF=$$@ $$(PNR_RUN) flow/views.tcl)
	@test -s $$@
	@grep -h '^abstract:' $(VIEWS_DIR)/work/$(1)/lef.log
endef

# CONSTRAINTS AND TIMING MODELS
# The hand-off SDC of a mode and corner carries the clock arrival of that
# corner. The model is written from it without the driving cell, which the
# model would otherwise count into every arc. Each runs in a session of its
# own on the cores set aside for the views.
# $(1) revision, $(2) mode, $(3) corner
define revision_corner
$(VIEWS_DIR)/work/$(1)/sdc_$(2)_$(3).sha256: $(VIEWS_DIR)/$(1)/$(views_cell_$(1)).v \
	    $(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(3).spef FORCE
	$$(call stamp,$(SDC_SCRIPTS) $$(views_settings_$(1)) $$(views_constraint_files_$(1)) $(VIEWS_DIR)/$(1)/$(views_cell_$(1)).v \
	    $(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(3).spef,$$(views_layout_$(1)))

$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(2)_$(3).sdc: $(VIEWS_DIR)/work/$(1)/sdc_$(2)_$(3).sha256
	$$(call view_session,$(VIEWS_DIR)/work/$(1)/sdc_$(2)_$(3).log,GRADE_SETTINGS=$$(views_settings_$(1)) MODE=$(2) CORNER=$(3) CELL=$(views_cell_$(1)) \
	    CONSTRAINTS=$$(views_constraints_$(1))/dpd_$(2).sdc LAYOUT=$$(views_layout_$(1)) \
	    NETLIST=$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).v SPEF=$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(3).spef SDC=$$@ \
	    PORTS=$(VIEWS_DIR)/work/$(1)/ports_$(2)_$(3).txt \
	    taskset -c $$(VIEW_CPUS) $$(STA) -no_init -no_splash -threads $$(VIEW_THREADS) -exit flow/views_sdc.tcl)
	@grep -h '^arrival' $(VIEWS_DIR)/work/$(1)/sdc_$(2)_$(3).log

$(VIEWS_DIR)/work/$(1)/model/$(views_cell_$(1))_$(2)_$(3).sdc: $(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(2)_$(3).sdc FORCE
	@mkdir -p $$(@D)
	@sed '/^[[:space:]]*set_driving_cell\b/d' $$< > $$@.new
	@! grep -n 'set_driving_cell' $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(VIEWS_DIR)/work/$(1)/model_$(2)_$(3).sha256: $(VIEWS_DIR)/work/$(1)/model/$(views_cell_$(1))_$(2)_$(3).sdc \
	    $(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(3).spef FORCE
	$$(call stamp,$(VIEW_SCRIPTS) $$(views_settings_$(1)) $$(views_layout_$(1))/final.odb $(VIEWS_DIR)/work/$(1)/model/$(views_cell_$(1))_$(2)_$(3).sdc \
	    $(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(3).spef)

$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(2)_$(3).lib: private PNR_CPUS = $$(VIEW_CPUS)
$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(2)_$(3).lib: $(VIEWS_DIR)/work/$(1)/model_$(2)_$(3).sha256
	$$(call view_session,$(VIEWS_DIR)/work/$(1)/model_$(2)_$(3).log,GRADE_SETTINGS=$$(views_settings_$(1)) VIEW=model MODE=$(2) CORNER=$(3) \
	    CELL=$(views_cell_$(1)) VIEW_THREADS=$$(VIEW_THREADS) DATABASE=$$(views_layout_$(1))/final.odb \
	    MODEL_SDC=$(VIEWS_DIR)/work/$(1)/model/$(views_cell_$(1))_$(2)_$(3).sdc \
	    SPEF=$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(3).spef LIBERTY=$$@ $$(PNR_RUN) flow/views.tcl)
	@test -s $$@
	@grep -h '^model' $(VIEWS_DIR)/work/$(1)/model_$(2)_$(3).log

# Each stand-alone SDC is timed with the hand-off netlist and SPEF alone.
.PHONY: views-check-$(1)-$(2)-$(3)
views-check-$(1)-$(2)-$(3): $(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(2)_$(3).sdc
	@status=0; GRADE_SETTINGS=$$(views_settings_$(1)) VIEW_CHECK=sdc CELL=$(views_cell_$(1)) NETLIST=$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).v SDC=$$< CORNER=$(3) \
	    SPEF=$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(3).spef PORTS=$(VIEWS_DIR)/work/$(1)/ports_$(2)_$(3).txt \
	    TOLERANCE=$$(SDC_TOLERANCE) \
	    taskset -c $$(VIEW_CPUS) $$(STA) -no_init -no_splash -threads $$(VIEW_THREADS) -exit flow/check_views.tcl \
	    > $(VIEWS_DIR)/work/$(1)/check_sdc_$(2)_$(3).log 2>&1 || status=1; \
	    sed -n 's/^\(pass\|FAIL\|note\) /$(1) $(2) $(3): &/p' $(VIEWS_DIR)/work/$(1)/check_sdc_$(2)_$(3).log; \
	    grep -q '^[0-9]* passed, ' $(VIEWS_DIR)/work/$(1)/check_sdc_$(2)_$(3).log || { tail -5 $(VIEWS_DIR)/work/$(1)/check_sdc_$(2)_$(3).log; status=1; }; \
	    exit $$$$status
endef

# DIGEST AND CHECKS
# The models are read in the static timer and the abstract in OpenROAD, and
# each is held to the ports of the revision's own routed netlist.
# $(1) revision
define revision_checks
views_files_$(1) = $(addprefix $(VIEWS_DIR)/$(1)/$(views_cell_$(1)),.gds .v .lef) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(mode)_$(corner).sdc \
	    $(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$(mode)_$(corner).lib))

$(VIEWS_DIR)/$(1)/SHA256SUMS: $$(views_files_$(1)) FORCE
	@cd $$(@D) && sha256sum $$(notdir $$(views_files_$(1))) > SHA256SUMS.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: $$@"; fi

.PHONY: views-check-$(1)-models
views-check-$(1)-models: $$(views_files_$(1))
	@failed=0; for mode in $(VIEW_MODES); do \
	  GRADE_SETTINGS=$$(views_settings_$(1)) VIEW_CHECK=liberty CELL=$(views_cell_$(1)) MODE=$$$$mode NETLIST=$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).v \
	    WORK=$(VIEWS_DIR)/work/$(1)/check_$$$$mode \
	    LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$$$${mode}_$(corner).lib)" \
	    SDC=$(VIEWS_DIR)/$(1)/$(views_cell_$(1))_$$$${mode}_$(firstword $(VIEW_CORNERS)).sdc \
	    taskset -c $$(VIEW_CPUS) $$(STA) -no_init -no_splash -exit flow/check_views.tcl \
	    > $(VIEWS_DIR)/work/$(1)/check_$$$$mode.log 2>&1 || failed=1; \
	  sed -n 's/^\(pass\|FAIL\|note\) /$(1) &/p' $(VIEWS_DIR)/work/$(1)/check_$$$$mode.log; \
	  grep -q '^[0-9]* passed, ' $(VIEWS_DIR)/work/$(1)/check_$$$$mode.log || { tail -5 $(VIEWS_DIR)/work/$(1)/check_$$$$mode.log; failed=1; }; \
	done; \
	GRADE_SETTINGS=$$(views_settings_$(1)) VIEW_CHECK=lef CELL=$(views_cell_$(1)) NETLIST=$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).v \
	    LEF=$(VIEWS_DIR)/$(1)/$(views_cell_$(1)).lef \
	    taskset -c $$(VIEW_CPUS) $$(OPENROAD) -no_init -exit flow/check_views.tcl \
	    > $(VIEWS_DIR)/work/$(1)/check_lef.log 2>&1 || failed=1; \
	sed -n 's/^\(pass\|FAIL\) /$(1) &/p' $(VIEWS_DIR)/work/$(1)/check_lef.log; \
	grep -q '^[0-9]* passed, ' $(VIEWS_DIR)/work/$(1)/check_lef.log || { tail -5 $(VIEWS_DIR)/work/$(1)/check_lef.log; failed=1; }; \
	exit $$$$failed

views-$(1): views-check-$(1)-models $(VIEWS_DIR)/$(1)/SHA256SUMS \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-check-$(1)-$(mode)-$(corner)))
	@cd $(VIEWS_DIR)/$(1) && sha256sum --quiet --strict -c SHA256SUMS
	@echo "$(1) views: $$(words $$(views_files_$(1))) files and SHA256SUMS in $(VIEWS_DIR)/$(1)"
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_copies,$(revision))))
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_abstract,$(revision))))
$(foreach revision,$(VIEW_REVISIONS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call revision_corner,$(revision),$(mode),$(corner))))))
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_checks,$(revision))))

# The layouts are brought up to date first, which reruns no stage whose
# inputs are unchanged, and B's stepping and the grade's floorplan check A0
# against its release, as C's stepping checks B and each FIFO stepping its
# base.
views:
	$(MAKE) --no-print-directory $(PNR_DIR)/final.gds $(ECO_B_DIR)/final.gds
	$(MAKE) --no-print-directory g135-gds
	$(MAKE) --no-print-directory $(ECO_C_DIR)/final.gds
	$(MAKE) --no-print-directory dpd5-gds
	$(MAKE) --no-print-directory dpd-d-gds
	$(MAKE) --no-print-directory dpd-e-gds
	$(MAKE) --no-print-directory dpd-d1-gds
	$(MAKE) --no-print-directory dpd5_1-gds dpd_e1-gds dpd_135_1-gds
	$(MAKE) --no-print-directory $(foreach revision,$(VIEW_REVISIONS),views-$(revision))
