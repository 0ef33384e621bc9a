# PINNED CORES
# Synthesis and equivalence run four threads on fixed cores, so that runs
# repeat and leave the other cores to the layout.
TOOL_CPUS ?= $(call cpu_range,0,4)
pinned = taskset -c $(TOOL_CPUS)

# The top module: dpd, or the derivative's dpd5 in its own tree. The
# equivalence reference may name another top than the netlist.
DESIGN_TOP ?= dpd
REF_TOP ?= $(DESIGN_TOP)

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/$(CAPTURE_MASTER)_slow_1p08V_125C.lib

# SYNTHESIS
# A constraint that synthesis could not apply is only a warning to it, and
# fails the stage here. The script's own query of the clock gates warns too,
# harmlessly, and is passed over.
# $(1) output folder, $(2) NUM_TERMS
define synthesize
mkdir -p $(1)
$(pinned) gatesyn tools/synth.tcl $(1) rtl/dpd.f $(2) $(SYNTH_SDC) $(DESIGN_TOP) $(CAPTURE_MASTER) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
! grep -h 'SDC-[0-9]*\]' $(1)/synth.log | grep -v '\] tools/synth.tcl:'
grep -h 'FLOW-040' $(1)/synth.log
endef

# EQUIVALENCE REFERENCE
# The scan outputs are left out because the layout rewires them.
# $(1) output folder
define write_reference
mkdir -p $(1)
gatesyn ref --top $(REF_TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) -G NUM_TERMS=$(NUM_TERMS) --remove-port scan_out --findings $(1)/ref.findings -o $(1)/ref.v -f rtl/dpd.f > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# EQUIVALENCE PROOF
# The checker refuses a path through a link and inputs in its own folder, so
# the job runs in the real folder with its inputs in in/. The netlist copy
# declares scan_out as a wire, to match the reference. Only exit 0 passes.
# $(1) job folder, $(2) reference folder, $(3) netlist, $(4) stages folder of the synthesis
EQUIV_DIR ?= build/eqcheck
EQUIV_JOB = tools/eqcheck.yaml.in
EQUIV_BUDGET_S ?= 600
define prove_equal
rm -rf $(1)
mkdir -p $(1)/in
cp $(2)/ref.v $(2)/ref.v.boxes $(1)/in/
cp -r $(4) $(1)/in/stages
perl -0pe 's/,\s*scan_out\b(?=[^;]*\);)//; s/\boutput\s+(\[8:0\]\s*)?scan_out;/wire $$1scan_out;/' $(3) > $(1)/in/netlist.v
sed -e "s|@REF_TOP@|$(REF_TOP)|; s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|; s|,]|]|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(EQUIV_JOB) > $(1)/job.yaml
cd $$(realpath $(1)); $(pinned) eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; exit $$status
endef
