include = ["signoff/dpd.limits.toml", "build/pnr/power_sources.toml"]
design = "build/eco_c/design.json"
patience = 3

[files]
synth = "build/eco_c/synth/dpd.v"
def = "build/eco_c/final.def"
gds = "build/eco_c/final.gds"

# STEPPING
# C reconnects spare cells and reroutes their nets on B's routed layout, so
# every cell stays where A0 placed it and everything below Metal1 is A0's.
# Beside B's changes, the logic may change at the bank and bypass registers
# of the packet unit, at table_bypass, at the response queue bit that
# returns the index mode, and at the two spare flops that C takes for the
# mode and the bypass delay.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
except = ["g_term[0].u_table.u_macro", "u_envelope.delayed_index[1][*]", "spare_saturation_sdfrbpq_1_*", "u_packet.queue[1][7]",
    "u_packet.bank", "u_packet.bypass", "u_envelope.table_bypass", "u_packet.queue[1][9]",
    "spare_53_sdfrbpq_1_0", "spare_41_sdfrbpq_1_0"]
reason = "revision C is a metal-only stepping of B, itself one of A0, with B's two changes and the SWAP header fields, the index mode and its status bit"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

# POWER
# B keeps A0's grid, so the feed points are those written for A0's layout.
[power]
mode = "func"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
reason = "FIFO words are read only while the synchronized write pointer shows them written, through the read clock gate"
