# REVISION D LOCKSTEP
# D's RTL runs beside C's with the same inputs, and every output port of the
# two is compared in every cycle. D's RTL folder is DPD_D_RTL: D's tree,
# which dpd-d-rtl builds, or C's own tree where there is no D patch, and the
# lockstep then passes trivially. A derivative runs the same targets in a
# make of its own, with its RTL, folder, kit, runs and planted differences
# given as these variables.
LOCKSTEP_D_PATCH ?= revision_d/dpd_d.patch
DPD_D_RTL ?= $(if $(wildcard $(LOCKSTEP_D_PATCH)),$(or $(DPD_D_TREE),build/dpd_d/tree)/rtl,$(ECO_C_TREE)/rtl)
LOCKSTEP_D_TARGET ?= $(if $(wildcard $(LOCKSTEP_D_PATCH)),dpd-d-rtl)
LOCKSTEP_DIR ?= build/dpd_d_lockstep
LOCKSTEP_CPUS ?= $(call cpu_range,4,4)
LOCKSTEP_JOBS ?= 4
LOCKSTEP_THREADS ?= 4
LOCKSTEP_NAME ?= D
LOCKSTEP_RUNS ?= tb/dpd_d/runs.txt
LOCKSTEP_KIT ?= $(SIM_KIT)
LOCKSTEP_TB = tb/dpd_d/lockstep_tb.sv
LOCKSTEP_TOP = dpd_d_lockstep_tb
LOCKSTEP_PLANTED_PREFIX ?= tests/mutants/dpd_d_lockstep_
LOCKSTEP_PLANTED = $(sort $(wildcard $(LOCKSTEP_PLANTED_PREFIX)*.patch))
LOCKSTEP_C_RTL = $(ECO_C_TREE)/rtl
LOCKSTEP_C_FILES = $(LOCKSTEP_DIR)/rev_c/files.f

.PHONY: dpd-d-lockstep dpd-d-lockstep-planted lockstep-trees

lockstep-trees: $(LOCKSTEP_C_RTL)/dpd.f
ifneq ($(LOCKSTEP_D_TARGET),)
	$(MAKE) --no-print-directory $(LOCKSTEP_D_TARGET)
endif

# C'S RTL UNDER OTHER NAMES
# Both trees name their modules alike, so every module that C's files
# declare gets the prefix rev_c_ in a copy. The kit's SRAM and cell models
# keep their names and serve both sides.
$(LOCKSTEP_C_FILES): $(LOCKSTEP_C_RTL)/dpd.f
	rm -rf $(@D)
	mkdir -p $(@D)
	names=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(LOCKSTEP_C_RTL)/*.sv); \
	rename=$$(for name in $$names; do printf 's/\\<%s\\>/rev_c_%s/g;' $$name $$name; done); \
	for file in $$(sed 's|.*/||' $<); do \
	  sed "$$rename" $(LOCKSTEP_C_RTL)/$$file > $(@D)/$$file; \
	  echo $(CURDIR)/$(@D)/$$file; \
	done > $@

# BUILD
# $(1) folder, $(2) D's RTL folder. The file lists hold absolute paths, and
# Verilator builds again only when a source's digest changes.
define lockstep_build
mkdir -p $(1)
sed 's|.*/|$(abspath $(2))/|' $(2)/dpd.f > $(1)/d.f
printf '%s\n' $(LOCKSTEP_KIT) > $(1)/kit.f
cat $(1)/d.f $(LOCKSTEP_C_FILES) | xargs sha256sum > $(1)/sources.new
sha256sum $(LOCKSTEP_TB) $(1)/kit.f >> $(1)/sources.new
if cmp -s $(1)/sources.new $(1)/sources.sha256 && [ -x $(1)/verilator/V$(LOCKSTEP_TOP) ]; then \
  rm $(1)/sources.new; \
else \
  rm -rf $(1)/verilator; \
  taskset -c $(LOCKSTEP_CPUS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --top-module $(LOCKSTEP_TOP) -Mdir $(1)/verilator -j $(LOCKSTEP_THREADS) \
    -f $(1)/kit.f -f $(1)/d.f -f $(LOCKSTEP_C_FILES) $(LOCKSTEP_TB) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }; \
  mv $(1)/sources.new $(1)/sources.sha256; \
fi
endef

# RUNS
# $(1) folder, $(2) simulator's name in the results, $(3) command that takes
# one line of the run list. The runs of the list share the cores, one a core.
define lockstep_runs
mkdir -p $(1)/logs
sed '/^ *$$/d' $(LOCKSTEP_RUNS) | taskset -c $(LOCKSTEP_CPUS) xargs -P $(LOCKSTEP_JOBS) -I ARGS sh -c \
  'name=$$(echo "ARGS" | tr -d "+" | tr " =" ",="); log=$(1)/logs/$(2)-$$name.log; \
   if $(3) ARGS > $$log 2>&1 && grep -q "^LOCKSTEP PASS" $$log; \
   then echo "PASS $(2) $$name"; else echo "FAIL $(2) $$name ($$log)"; fi' \
  | tee $(1)/results-$(2).txt
endef

lockstep_verilator = $(call lockstep_runs,$(1),verilator,$(1)/verilator/V$(LOCKSTEP_TOP) +verilator+quiet)

# THE LOCKSTEP
# Every run of the list, in Verilator and in the four-state simulator.
LOCKSTEP_MAIN = $(LOCKSTEP_DIR)/main

dpd-d-lockstep: lockstep-trees $(LOCKSTEP_C_FILES)
	@echo "$(LOCKSTEP_NAME)'s RTL: $(DPD_D_RTL)"
	@rm -f $(LOCKSTEP_MAIN)/results-*.txt
	@$(call lockstep_build,$(LOCKSTEP_MAIN),$(DPD_D_RTL))
	@$(call lockstep_verilator,$(LOCKSTEP_MAIN))
	@$(call lockstep_four_state,$(LOCKSTEP_MAIN))
	@cat $(LOCKSTEP_MAIN)/results-*.txt | sort > $(LOCKSTEP_MAIN)/results.txt
	@grep -h '^LOCKSTEP MISMATCH' $(LOCKSTEP_MAIN)/logs/*.log | sed -n 1,4p || true
	@runs=$$(grep -c '' $(LOCKSTEP_MAIN)/results.txt); passed=$$(grep -c '^PASS' $(LOCKSTEP_MAIN)/results.txt || true); \
	echo "$$passed of $$runs lockstep runs passed"; test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"

# PLANTED DIFFERENCES
# Each patch of tests/mutants/dpd_d_lockstep_*.patch goes on a copy of D's
# RTL, and at least one run must fail on a mismatch at the ports in each
# simulator. A run that fails only for a case not reached does not count, and
# an empty set of patches fails.
LOCKSTEP_CAUGHT = $(patsubst $(LOCKSTEP_PLANTED_PREFIX)%.patch,$(LOCKSTEP_DIR)/planted/%/caught,$(LOCKSTEP_PLANTED))

$(LOCKSTEP_DIR)/planted/%/caught: $(LOCKSTEP_PLANTED_PREFIX)%.patch lockstep-trees $(LOCKSTEP_C_FILES) FORCE
	@rm -rf $(@D)/rtl $@ $(@D)/results-*.txt $(@D)/logs
	@mkdir -p $(@D)
	@cp -r $(DPD_D_RTL) $(@D)/rtl
	@patch -s -d $(@D) -p1 < $< || { echo "$< does not apply to $(DPD_D_RTL)"; exit 1; }
	@$(call lockstep_build,$(@D),$(@D)/rtl)
	@$(call lockstep_verilator,$(@D)) > /dev/null
	@$(call lockstep_four_state,$(@D)) > /dev/null
	@for results in $(@D)/results-*.txt; do \
	  simulator=$$(basename $$results .txt | sed 's/^results-//'); \
	  runs=$$(grep -c '' $$results); \
	  caught=$$(grep -l '^LOCKSTEP MISMATCH' $(@D)/logs/$$simulator-*.log 2>/dev/null | wc -l || true); \
	  echo "$*: $$caught of $$runs $$simulator runs fail on a mismatch"; \
	  test "$$caught" -gt 0 || { echo "PLANTED DIFFERENCE $* NOT CAUGHT in $$simulator"; exit 1; }; \
	done
	@grep -h -m 2 '^LOCKSTEP MISMATCH' $$(grep -l '^LOCKSTEP MISMATCH' $(@D)/logs/verilator-*.log | head -1)
	@touch $@

dpd-d-lockstep-planted: $(LOCKSTEP_CAUGHT)
	@test $(words $(LOCKSTEP_CAUGHT)) -gt 0 || { echo "no planted differences match $(LOCKSTEP_PLANTED_PREFIX)*.patch"; exit 1; }
	@echo "$(words $(LOCKSTEP_CAUGHT)) planted differences caught"
