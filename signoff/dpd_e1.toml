# dpd_e1 keeps the grid and the feed points of dpd_e.
include = ["signoff/dpd_e.limits.toml", "build/dpd_e/pnr/power_sources.toml"]
design = "$build/design.json"
patience = 3

[vars]
build = "build/dpd_e1"

[files]
synth = "$build/synth/dpd.v"
def = "$build/final.def"
gds = "$build/final.gds"

# DPD_E'S ROUTED DATABASE
# dpd_e1 is a metal-only stepping of dpd_e. Every instance below keeps its
# cell and place; only its connections change.
[frozen]
start = "build/dpd_e/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
# The storage flops lose their reset, which the logic check counts as a
# change of each. The other connections are listed by make dpd_e1-layout in
# changed_instances.txt.
except = ["u_fb_fifo.g_entry[*].entry[*]"]
reason = "dpd_e1 is a metal-only stepping of dpd_e: the FIFO's storage words lose their reset and each entry gate's enable is forced low by the feedback reset"

# MODES
# A0's constraints, unchanged.
[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

# POWER
# The base's grid, unchanged.
[power]
mode = "func"
# Sign-off prices each SRAM's clock pin from the high probability of each
# enable alone. dpd_e strobes A_MEN, A_WEN and A_REN as D does, so the count
# of their joint states at every edge of the workload (make macro-states-e)
# is higher, and the excess of each macro type is added to every instance of
# it.
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.5547
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.4765

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# CLOCK CROSSINGS
# The reset entries hold in func only. In shift, test_mode takes the reset
# synchronizers out of the path, so the reset ports have an entry of their own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
to = ["u_fb_reset.stages"]
modes = ["func"]
reason = "fb_rst_n asserts asynchronously and is released through the feedback reset synchronizer"

# fb_rst_n's fall forces the entry gates' enables low ahead of the reset
# tree. Its rise reaches them while the synchronizer still holds the write
# side, so write is low and no enable moves then.
[[crossing]]
scheme = "other"
from = ["fb_rst_n"]
to = ["u_fb_fifo.g_entry[*].u_gate.u_cell.GATE"]
modes = ["func"]
reason = "fb_rst_n at its pin forces each FIFO entry gate's enable low when it falls, before the reset clears the registers that form the enable; when it rises the write side is still held in reset, so the enable stays low"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]", "u_fb_reset.stages[1]"]
modes = ["func"]
reason = "each domain takes the other's synchronized reset through a two-flop synchronizer and clears its side of the FIFO with it"

[[crossing]]
scheme = "other"
from = ["rst_n", "fb_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset ports pass the reset synchronizers and reach every flop directly, and both are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.arm_toggle", "u_fb_fifo.fb_overflow"]
reason = "the ARM_CAPTURE toggle into fb_clk and the capture's overflow flag into clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_fifo.read_gray", "u_fb_fifo.write_gray"]
stages = 3
reason = "Gray-coded FIFO pointers through three-flop synchronizers, one stage more than the reset synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_fb_fifo.g_entry[*].entry"]
to = ["u_fb_fifo.read_data", "u_fb_fifo.read_tag"]
reason = "FIFO words are read only while the synchronized write pointer shows them written, through the read clock gate, and no reset writes them"
