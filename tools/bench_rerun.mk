# BENCH RERUN SIMULATORS
# Rule templates for flow/bench_rerun.mk, which instantiates them after its
# level table is set. Both simulators take the kit's models, except that
# Verilator runs a netlist on cell models written from the kit's Liberty
# (below). The netlist runs in zero delay (Poppy with -nospecify) and without
# BENCH_INTERNAL_CHECKS, whose binds reach into the RTL.
BENCH_RERUN_POPPY = poppy sim --threads 1 --build-threads 1

bench_rerun_view_defines_rtl = -DFUNCTIONAL -DBENCH_INTERNAL_CHECKS
bench_rerun_view_defines_netlist = -DFUNCTIONAL
# The netlist's C++ builds at -O1. At the default -Os, a build on one core
# had compiled 3 of its 83 files after eight minutes.
bench_rerun_verilator_options_rtl =
bench_rerun_verilator_options_netlist = -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1
bench_rerun_poppy_options_rtl =
bench_rerun_poppy_options_netlist = -nospecify

# $(1) level, $(2) view
bench_rerun_plan = $(BENCH_RERUN_DIR)/$(1)/plan
bench_rerun_design_sources_rtl = -f $(call bench_rerun_plan,$(1))/rtl.f
bench_rerun_design_sources_netlist = $(bench_rerun_netlist_$(1))
bench_rerun_sources = model/dpd_model_pkg.sv $(call bench_rerun_design_sources_$(2),$(1)) $(call bench_rerun_kit,$(1)) tb/dpd_tb.sv
bench_rerun_defines = $(bench_rerun_view_defines_$(2)) -f $(call bench_rerun_plan,$(1))/defines.f

# ONE FOLDER OF RUNS
# $(1) folder, $(2) plan folder, $(3) command before the plusargs. Each run
# gets a line in results.txt with its verdict, wall time and the first error
# it printed. A run passes on exit status 0 with BENCH PASS as its last
# verdict and no BENCH FAIL.
define bench_rerun_loop
rm -rf $(1)/logs $(1)/results.txt
mkdir -p $(1)/logs
: > $(1)/results.txt.new
while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(1)/logs/$$name.log; \
  start=$$(date +%s%N); status=0; \
  $(3) $$args +period_ns=$$(cat $(2)/period) > $$log 2>&1 < /dev/null || status=$$?; \
  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  seconds=$$(printf '%d.%03d' $$((elapsed / 1000)) $$((elapsed % 1000))); \
  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$$' $$log; then \
    echo "PASS $$name $${seconds}s" >> $(1)/results.txt.new; \
  else \
    first=$$(grep -m 1 -E '^(ERROR|FATAL|%Error|Error)|[Ee]rror:' $$log | cut -c 1-200); \
    echo "FAIL $$name $${seconds}s (exit $$status, $${last:-no verdict}, $${first:-no error line}) $$log" >> $(1)/results.txt.new; \
  fi; \
done < $(2)/runs.txt
mv $(1)/results.txt.new $(1)/results.txt
echo "$(1): $$(grep -c '^PASS' $(1)/results.txt) of $$(grep -c '' $(1)/results.txt) runs passed"
endef

# VERILATOR CELL MODELS
# The kit's cell models are UDPs, whose outputs change in the active region.
# In Verilator a flop whose clock comes through more buffers of the tree then
# loads the word that another flop took at the same edge, and its $recrem
# checks leave every asynchronous reset asserted. The netlist runs in
# Verilator therefore take cell models written from the kit's Liberty, whose
# flops load with nonblocking assignments.
BENCH_RERUN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(1) netlists whose cells must all have a model
define bench_rerun_cell_models
$(BENCH_RERUN_CELLS): $(BENCH_RERUN_LIBERTY) scripts/bench_rerun_cells.py
	@mkdir -p $$(@D)
	$(BENCH_RERUN_PIN) python3 scripts/bench_rerun_cells.py --liberty $(BENCH_RERUN_LIBERTY) --out $$@.new \
	    $(addprefix --netlist ,$(1))
	mv $$@.new $$@
endef

bench_rerun_verilator_sources_rtl = $(call bench_rerun_sources,$(1),rtl)
bench_rerun_verilator_sources_netlist = $(filter-out -v $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v,\
	$(call bench_rerun_sources,$(1),netlist)) $(BENCH_RERUN_CELLS)
bench_rerun_verilator_inputs_netlist = $(BENCH_RERUN_CELLS)

# VERILATOR
# $(1) level, $(2) view
define bench_rerun_verilator
$(BENCH_RERUN_DIR)/$(1)/$(2)/verilator/obj/Vdpd_tb: $(BENCH_RERUN_DIR)/$(1)/plan/runs.txt tb/dpd_tb.sv model/dpd_model_pkg.sv \
	    $(bench_rerun_verilator_inputs_$(2))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	start=$$$$(date +%s); \
	$(BENCH_RERUN_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $(bench_rerun_verilator_options_$(2)) \
	    $(call bench_rerun_defines,$(1),$(2)) \
	    --top-module dpd_tb -Mdir $$(@D) -j $(BENCH_RERUN_BUILD_THREADS) $(call bench_rerun_verilator_sources_$(2),$(1)) \
	    > $$(@D)/../build.log 2>&1 || { tail -20 $$(@D)/../build.log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/../build.seconds

$(BENCH_RERUN_DIR)/$(1)/$(2)/verilator/results.txt: $(BENCH_RERUN_DIR)/$(1)/$(2)/verilator/obj/Vdpd_tb
	@$$(call bench_rerun_loop,$$(@D),$(call bench_rerun_plan,$(1)),$(BENCH_RERUN_PIN) $$< +verilator+quiet)
endef

# FOUR-STATE SIMULATOR
# Poppy compiles at every run. Its cache folder keeps the work of the first
# run of a level and view for the other eleven.
define bench_rerun_four_state
$(BENCH_RERUN_DIR)/$(1)/$(2)/four-state/results.txt: $(BENCH_RERUN_DIR)/$(1)/plan/runs.txt tb/dpd_tb.sv model/dpd_model_pkg.sv
	@mkdir -p $$(@D)/cache
	@$$(call bench_rerun_loop,$$(@D),$(call bench_rerun_plan,$(1)),$(BENCH_RERUN_PIN) $(BENCH_RERUN_POPPY) \
	    --cache $$(@D)/cache $(bench_rerun_poppy_options_$(2)) $(call bench_rerun_defines,$(1),$(2)) --top dpd_tb \
	    $(call bench_rerun_sources,$(1),$(2)))
endef
