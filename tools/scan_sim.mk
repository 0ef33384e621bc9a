# SCAN SHIFT SIMULATION
# Poppy runs the netlist in four states from unknown flops, with the kit's cell
# and SRAM models and their specify blocks off. Its zero-delay flops behind the
# clock tree and the clock gates shift without losing bits, so no cell model of
# the project's own is needed.
SCAN_CPUS ?= $(call cpu_range,8,4)
SCAN_THREADS ?= 4
SCAN_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS = \
	$(SCAN_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SCAN_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SCAN_KIT_SRAM)/$(CAPTURE_MASTER).v \
	$(SCAN_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(SCAN_KIT_CELLS)/sg13g2_stdcell.v \
	-v $(SCAN_KIT_CELLS)/sg13g2_udp.v

# $(1) netlist, $(2) chain list, $(3) log
simulate_scan = taskset -c $(SCAN_CPUS) poppy sim -nospecify -DSCAN_DUT=$(DESIGN_TOP) --threads $(SCAN_THREADS) --top scan_tb \
	tb/scan/scan_tb.sv $(1) $(SCAN_MODELS) +chains=$(2) > $(3) 2>&1
