# SRAM STATE COUNT
# Sign-off's workload run on a revision's RTL, with a probe bound into every
# SRAM port that prints its pins at each rising clock edge. The script prices
# every edge and toggle from the macro Liberty by the joint state of the
# port's enables, and compares the activity with sign-off's annotation.
MACRO_STATES_DIR ?= build/macro_states
MACRO_STATES_CPUS ?= $(call cpu_range,8,2)
MACRO_STATES_PIN = taskset -c $(MACRO_STATES_CPUS)
MACRO_STATES_PYTHON ?= $(or $(PYTHON_EXE),python3)
MACRO_STATES_RUN ?= +verilator+seed+1 +test=workload +seed=1 +period_ns=8.695
MACRO_STATES_PROBE = tb/power/macro_states.sv
MACRO_STATES_SCRIPTS = scripts/macro_states.py scripts/liberty.py
MACRO_STATES_C_SIGNOFF ?= $(ECO_C_DIR)/signoff
DPD_D_DIR ?= build/dpd_d
MACRO_STATES_D_SIGNOFF ?= $(DPD_D_DIR)/signoff
DPD_E_DIR ?= build/dpd_e
MACRO_STATES_E_SIGNOFF ?= $(DPD_E_DIR)/signoff
MACRO_STATES_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The bad inputs break the second file, so a new type is added at the end.
MACRO_STATES_KIT_LIBERTY = $(MACRO_STATES_KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(MACRO_STATES_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(MACRO_STATES_KIT)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: macro-states-c macro-states-d macro-states-e macro-states-bad power-groups-c power-groups-d power-groups-e

# $(1) run folder, $(2) design.json of the revision's sign-off, whose files
# and bench defines are taken, $(3) name of the run, $(4) macro models that
# the simulation kit lacks
define macro_states_sim
rm -rf $(1)
mkdir -p $(1)
$(MACRO_STATES_PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print("\n".join(design["files"])); print(" ".join("-D" + name for name in design["bench"].get("defines", [])), file=open(sys.argv[2], "w"))' \
	$(2) $(1)/defines > $(1)/rtl.f
$(MACRO_STATES_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
	$$(cat $(1)/defines) --top-module dpd_tb -Mdir $(1)/obj -j 2 model/dpd_model_pkg.sv $$(cat $(1)/rtl.f) \
	$(SIM_KIT) $(filter-out $(SIM_KIT),$(4)) tb/dpd_tb.sv $(MACRO_STATES_PROBE) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
$(MACRO_STATES_PIN) $(1)/obj/Vdpd_tb $(MACRO_STATES_RUN) > $(1)/sim.log 2>&1 \
	|| { tail -20 $(1)/sim.log; exit 1; }
@echo "$(3): $$(grep -c '^MACRO_EDGE' $(1)/sim.log) sample lines, $$(grep -c '^MACRO_END' $(1)/sim.log) ports, $$(grep -m 1 '^BENCH' $(1)/sim.log)"
endef

# $(1) run folder, $(2) sign-off folder or nothing, $(3) name of the run
define macro_states_count
$(MACRO_STATES_PIN) $(MACRO_STATES_PYTHON) scripts/macro_states.py --log $(1)/sim.log --label '$(3)' --json $(1)/macro_states.json \
	--pins $(1)/activity_check.tsv \
	$(if $(2),--signoff $(2),--liberty $(MACRO_STATES_KIT_LIBERTY)) | tee $(1)/report.txt
endef

# REVISION C
# C's sign-off is not run here. A checkout without its results names the
# folder of a release checkout in MACRO_STATES_C_SIGNOFF.
define need_c_signoff
@test -f $(MACRO_STATES_C_SIGNOFF)/report.json || { echo "C's sign-off results are missing in $(MACRO_STATES_C_SIGNOFF)"; exit 1; }
endef

macro-states-c: $(ECO_C_DIR)/design.json
	$(need_c_signoff)
	$(call macro_states_sim,$(MACRO_STATES_DIR)/c,$(ECO_C_DIR)/design.json,C)
	$(call macro_states_count,$(MACRO_STATES_DIR)/c,$(MACRO_STATES_C_SIGNOFF),C at $(shell git rev-parse --short HEAD))

# REVISION D
# Until D's sign-off has run, D is priced from the kit's typical Liberty,
# with no comparison.
macro-states-d: $(DPD_D_DIR)/design.json
	$(call macro_states_sim,$(MACRO_STATES_DIR)/d,$(DPD_D_DIR)/design.json,D)
	$(call macro_states_count,$(MACRO_STATES_DIR)/d,$(wildcard $(MACRO_STATES_D_SIGNOFF)),D at $(shell git rev-parse --short HEAD))

# REVISION E
# One 1024x64 macro in place of each capture buffer's two 512x64 macros.
# Until E's sign-off has run, E is priced from the kit's typical Liberty,
# with no comparison.
MACRO_STATES_E_MODELS = $(MACRO_STATES_KIT)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

macro-states-e: $(DPD_E_DIR)/design.json
	$(call macro_states_sim,$(MACRO_STATES_DIR)/e,$(DPD_E_DIR)/design.json,E,$(MACRO_STATES_E_MODELS))
	$(call macro_states_count,$(MACRO_STATES_DIR)/e,$(wildcard $(MACRO_STATES_E_SIGNOFF)),E at $(shell git rev-parse --short HEAD))

# POWER BY UNIT AND CELL CLASS
# Sign-off's instances.tsv, with the cells that synthesis left without a
# hierarchical name given to the unit that their outputs reach.
MACRO_STATES_CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(1) output folder, $(2) sign-off folder, $(3) name of the run
define power_groups
@mkdir -p $(1)
$(MACRO_STATES_PIN) $(MACRO_STATES_PYTHON) scripts/power_groups.py --signoff $(2) \
	--liberty $(MACRO_STATES_CELL_LIBERTY) --label '$(3)' --json $(1)/power_groups.json | tee $(1)/power_groups.txt
endef

power-groups-c: scripts/power_groups.py scripts/liberty.py
	$(call power_groups,$(MACRO_STATES_DIR)/c,$(MACRO_STATES_C_SIGNOFF),C at $(shell git rev-parse --short HEAD))

power-groups-d: scripts/power_groups.py scripts/liberty.py
	$(call power_groups,$(MACRO_STATES_DIR)/d,$(MACRO_STATES_D_SIGNOFF),D at $(shell git rev-parse --short HEAD))

power-groups-e: scripts/power_groups.py scripts/liberty.py
	$(call power_groups,$(MACRO_STATES_DIR)/e,$(MACRO_STATES_E_SIGNOFF),E at $(shell git rev-parse --short HEAD))

# BAD INPUTS
# Each broken input must stop the script with its own message. The target
# passes when all of them do.
MACRO_STATES_BAD = $(MACRO_STATES_DIR)/bad
MACRO_STATES_C_LOG = $(MACRO_STATES_DIR)/c/sim.log

# $(1) case, $(2) expected message, $(3) script arguments
define refuse
$(MACRO_STATES_PIN) $(MACRO_STATES_PYTHON) scripts/macro_states.py $(3) > $(MACRO_STATES_BAD)/$(1).log 2>&1 && status=0 || status=$$?; \
message=$$(grep -m 1 'MACRO STATES FAILED' $(MACRO_STATES_BAD)/$(1).log); \
if [ $$status -ne 0 ] && echo "$$message" | grep -q '$(2)'; then \
  echo "refused $(1): $$message"; \
else \
  echo "NOT REFUSED $(1) (exit $$status): $$(tail -1 $(MACRO_STATES_BAD)/$(1).log)"; failed=1; \
fi
endef

MACRO_STATES_KIT_1P = $(word 2,$(MACRO_STATES_KIT_LIBERTY))

macro-states-bad: $(MACRO_STATES_SCRIPTS)
	$(need_c_signoff)
	@test -f $(MACRO_STATES_C_LOG) || $(MAKE) --no-print-directory macro-states-c
	@rm -rf $(MACRO_STATES_BAD)
	@mkdir -p $(MACRO_STATES_BAD)/signoff/activity $(MACRO_STATES_BAD)/nothing
	@ln -s $(realpath $(MACRO_STATES_C_SIGNOFF))/report.json $(realpath $(MACRO_STATES_C_SIGNOFF))/power $(MACRO_STATES_BAD)/signoff/
	@ln -s $(realpath $(MACRO_STATES_C_SIGNOFF))/report.json $(MACRO_STATES_BAD)/nothing/
	@head -n 5000 $(MACRO_STATES_C_SIGNOFF)/activity/activity.tcl > $(MACRO_STATES_BAD)/signoff/activity/activity.tcl
	@head -c 6000000 $(MACRO_STATES_C_LOG) > $(MACRO_STATES_BAD)/truncated.log
	@sed '/^MACRO_PORT .*u_capture.g_ram\[1\]/s/ BM:64 / MASK:64 /' $(MACRO_STATES_C_LOG) > $(MACRO_STATES_BAD)/renamed.log
	@grep -v '^MACRO_EDGE' $(MACRO_STATES_C_LOG) | sed 's/^\(MACRO_END [^ ]*\) [0-9]*/\1 0/' > $(MACRO_STATES_BAD)/no_edges.log
	@line=$$(grep -n -m 1 'when : "A_MEN  & A_WEN  & A_REN";' $(MACRO_STATES_KIT_1P) | cut -d: -f1); \
	    sed "$$((line - 1)),$$((line + 7))d" $(MACRO_STATES_KIT_1P) > $(MACRO_STATES_BAD)/no_state.lib
	@sed '0,/values (91.4230);/s//values (91.4230, 0.5);/' $(MACRO_STATES_KIT_1P) > $(MACRO_STATES_BAD)/bad_table.lib
	@failed=0; \
	$(call refuse,truncated_log,truncated,--log $(MACRO_STATES_BAD)/truncated.log --signoff $(MACRO_STATES_C_SIGNOFF)); \
	$(call refuse,missing_log,is missing,--log $(MACRO_STATES_BAD)/absent.log --signoff $(MACRO_STATES_C_SIGNOFF)); \
	$(call refuse,truncated_activity,is truncated,--log $(MACRO_STATES_C_LOG) --signoff $(MACRO_STATES_BAD)/signoff); \
	$(call refuse,missing_activity,activity file .* is missing,--log $(MACRO_STATES_C_LOG) \
	    --liberty $(MACRO_STATES_KIT_LIBERTY) --signoff $(MACRO_STATES_BAD)/nothing); \
	$(call refuse,pin_never_seen,never seen,--log $(MACRO_STATES_BAD)/renamed.log --signoff $(MACRO_STATES_C_SIGNOFF)); \
	$(call refuse,state_not_in_liberty,no when condition,--log $(MACRO_STATES_C_LOG) \
	    --liberty $(word 1,$(MACRO_STATES_KIT_LIBERTY)) $(MACRO_STATES_BAD)/no_state.lib); \
	$(call refuse,unparsed_table,values for indices,--log $(MACRO_STATES_C_LOG) \
	    --liberty $(word 1,$(MACRO_STATES_KIT_LIBERTY)) $(MACRO_STATES_BAD)/bad_table.lib); \
	$(call refuse,zero_edges,zero clock edges,--log $(MACRO_STATES_BAD)/no_edges.log --signoff $(MACRO_STATES_C_SIGNOFF)); \
	test $$failed -eq 0 && echo "macro-states-bad: every broken input was refused"
