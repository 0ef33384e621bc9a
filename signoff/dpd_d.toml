include = ["signoff/dpd_d.limits.toml", "$build/pnr/power_sources.toml"]
design = "$build/design.json"
patience = 3

# A lever's trial builds in a folder of its own (-D build=FOLDER).
[vars]
build = "build/dpd_d"

[files]
synth = "$build/synth/dpd.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# A0'S SLOT
# D is laid out anew, so cells, wires and the clock trees are its own. It
# keeps A0's ports, pin shapes, pin order and outline, so that the chip takes
# it in C's place.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision D replaces C in A0's chip slot"

# MODES
# A0's constraints, unchanged.
[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

# POWER
# D's grid is A0's, and make dpd-d-feeds compares its feed points with the
# list in A0's configuration.
[power]
mode = "func"
# Sign-off prices each SRAM's clock pin from the high probability of each
# enable alone. D strobes A_MEN, A_WEN and A_REN, so the count of their joint
# states at every edge of the workload (make macro-states-d) is higher, and
# the excess of the eight macros is added, spread over the instances of each
# macro as sign-off adds it to every instance.
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.5547
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.0661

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
