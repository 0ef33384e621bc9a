# FEEDBACK RESET AT THE LAST WORD
# The run fb_reset_edge holds every level to D1's rule. It must pass on D1
# and on the steppings that make D1's change, and fail on every other level,
# where the failure is the level's erratum fb-reset-last-word. It stays out
# of those levels' own lists.
FB_RESET_DIR ?= build/fb_reset
FB_RESET_CPUS ?= $(call cpu_range,8,3)
FB_RESET_RUN = +test=fb_reset_edge +seed=19
FB_RESET_LEVELS = dpd dpd_b dpd_c dpd_135 dpd5 dpd_d dpd_e dpd_d1 $(FIFO_STEPPINGS)
FB_RESET_NETLISTS = dpd_d dpd_d1 $(FIFO_STEPPINGS)
FB_RESET_MENDED = dpd_d1 $(FIFO_STEPPINGS)

fb_reset_tree_dpd = .
fb_reset_tree_dpd_b = $(ECO_B_TREE)
fb_reset_tree_dpd_c = $(ECO_C_TREE)
fb_reset_tree_dpd_135 = $(ECO_B_TREE)
fb_reset_tree_dpd5 = $(DPD5_TREE)
fb_reset_tree_dpd_d = $(DPD_D_TREE)
fb_reset_tree_dpd_e = $(DPD_E_TREE)
fb_reset_tree_dpd_d1 = $(DPD_D1_TREE)
$(foreach stepping,$(FIFO_STEPPINGS),$(eval fb_reset_tree_$(stepping) = build/$(stepping)/tree))

fb_reset_defines_dpd_b = DPD_REVISION_B
fb_reset_defines_dpd_c = DPD_REVISION_C
fb_reset_defines_dpd_135 = DPD_REVISION_B
fb_reset_defines_dpd5 = DPD5
fb_reset_defines_dpd_d = DPD_REVISION_C
fb_reset_defines_dpd_e = DPD_REVISION_C
fb_reset_defines_dpd_d1 = DPD_REVISION_C DPD_REVISION_D1
$(foreach stepping,$(FIFO_STEPPINGS),$(eval fb_reset_defines_$(stepping) = $(stepping_defines_$(stepping))))

fb_reset_period = $(if $(filter dpd_135 dpd_135_1,$(1)),7.407,8.695)
fb_reset_kit = $(if $(filter dpd_e dpd_e1,$(1)),$(DPD_E_SIM_KIT),$(SIM_KIT))
fb_reset_expected = $(if $(filter $(FB_RESET_MENDED),$(1)),PASS,FAIL)

fb_reset_netlist_dpd_d = $(DPD_D_PNR)/final.v
fb_reset_netlist_dpd_d1 = $(DPD_D1_DIR)/final.v
$(foreach stepping,$(FIFO_STEPPINGS),$(eval fb_reset_netlist_$(stepping) = build/$(stepping)/final.v))

.PHONY: fb-reset-errata fb-reset-netlists $(addprefix fb-reset-,$(FB_RESET_LEVELS)) \
	$(addprefix fb-reset-netlist-,$(FB_RESET_NETLISTS))

# Called inside the rules below, which are evaluated, so shell
# expansions carry four dollars.
# $(1) run folder, $(2) level
define fb_reset_judge
@result=$$$$(cut -d' ' -f1 $(1)/results.txt | sort -u); \
grep -h -m 3 'fb-reset-last-word' $(1)/logs/*.log || true; \
echo "$(2): $$$$result, expected $(call fb_reset_expected,$(2))"; \
test "$$$$result" = "$(call fb_reset_expected,$(2))"
endef

# $(1) level
define fb_reset_rules
fb-reset-$(1): $(if $(filter-out dpd,$(1)),$(fb_reset_tree_$(1))/rtl/dpd.f)
	rm -rf $(FB_RESET_DIR)/$(1)
	mkdir -p $(FB_RESET_DIR)/$(1)
	echo '$(FB_RESET_RUN)' > $(FB_RESET_DIR)/$(1)/runs.txt
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(CURDIR)/$(FB_RESET_DIR)/$(1) SIM_CPUS=$(FB_RESET_CPUS) \
	    SIM_THREADS=3 SIM_PERIOD_NS=$(call fb_reset_period,$(1)) \
	    SIM_RTL="$$(addprefix $(fb_reset_tree_$(1))/,$$(shell cat $(fb_reset_tree_$(1))/rtl/dpd.f))" \
	    SIM_KIT='$(call fb_reset_kit,$(1)) $(foreach define,$(fb_reset_defines_$(1)),+define+$(define))' sim-verilator
	$(call fb_reset_judge,$(FB_RESET_DIR)/$(1),$(1))
endef
$(foreach level,$(FB_RESET_LEVELS),$(eval $(call fb_reset_rules,$(level))))

# The routed netlists of D, D1 and the steppings in the four-state
# simulator, without delays. Fill and decap cells carry no logic and are left out.
# $(1) level
define fb_reset_netlist_rules
fb-reset-netlist-$(1): $(fb_reset_netlist_$(1))
	rm -rf $(FB_RESET_DIR)/netlist_$(1)
	mkdir -p $(FB_RESET_DIR)/netlist_$(1)
	echo '$(FB_RESET_RUN)' > $(FB_RESET_DIR)/netlist_$(1)/runs.txt
	sed -e '/^ sg13g2_\(fill\|decap\)_[0-9]* /,/;/d' $$< > $(FB_RESET_DIR)/netlist_$(1)/netlist.v
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(CURDIR)/$(FB_RESET_DIR)/netlist_$(1) SIM_CPUS=$(FB_RESET_CPUS) \
	    SIM_RTL=$(CURDIR)/$(FB_RESET_DIR)/netlist_$(1)/netlist.v SIM_PERIOD_NS=$(call fb_reset_period,$(1)) \
	    SIM_KIT='$(call fb_reset_kit,$(1)) $(foreach define,$(fb_reset_defines_$(1)),+define+$(define))' sim-four-state
	$(call fb_reset_judge,$(FB_RESET_DIR)/netlist_$(1),$(1))
endef
$(foreach level,$(FB_RESET_NETLISTS),$(eval $(call fb_reset_netlist_rules,$(level))))

fb-reset-errata:
	@failed=0; for level in $(FB_RESET_LEVELS); do \
	  $(MAKE) --no-print-directory fb-reset-$$level || failed=1; \
	done; exit $$failed

fb-reset-netlists:
	@failed=0; for level in $(FB_RESET_NETLISTS); do \
	  $(MAKE) --no-print-directory fb-reset-netlist-$$level || failed=1; \
	done; exit $$failed
