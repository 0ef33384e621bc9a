include = ["signoff/dpd_e.limits.toml"]
design = "$build/design.json"
patience = 3

# A trial builds in a folder of its own (-D build=FOLDER).
[vars]
build = "build/dpd_e"

[files]
synth = "$build/synth/dpd.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# MODES
# A0's constraints, unchanged.
[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

# POWER
# The feed points are the crossings of the block's TopMetal1 straps with the
# chip's TopMetal2 straps, one VDD and one VSS strap every 200 um. The lists
# below are written by flow/power_feeds.tcl (build/dpd_e/pnr/power_sources.toml)
# on dpd_e's outline, and make dpd-e-feeds compares them with the current grid.
[power]
mode = "func"
# Sign-off prices each SRAM's clock pin from the high probability of each
# enable alone. dpd_e strobes A_MEN, A_WEN and A_REN as D does, so the count
# of their joint states at every edge of the workload (make macro-states-e)
# is higher, and the excess of each macro type is added to every instance of
# it.
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.5547
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.4765
sources.VDD = [
    ["TopMetal1", 23.680, 100.000],
    ["TopMetal1", 23.680, 300.000],
    ["TopMetal1", 23.680, 500.000],
    ["TopMetal1", 23.680, 700.000],
    ["TopMetal1", 23.680, 900.000],
    ["TopMetal1", 23.680, 1100.000],
    ["TopMetal1", 99.280, 100.000],
    ["TopMetal1", 99.280, 300.000],
    ["TopMetal1", 99.280, 500.000],
    ["TopMetal1", 99.280, 700.000],
    ["TopMetal1", 99.280, 900.000],
    ["TopMetal1", 99.280, 1100.000],
    ["TopMetal1", 174.880, 100.000],
    ["TopMetal1", 174.880, 300.000],
    ["TopMetal1", 174.880, 500.000],
    ["TopMetal1", 174.880, 700.000],
    ["TopMetal1", 174.880, 900.000],
    ["TopMetal1", 174.880, 1100.000],
    ["TopMetal1", 250.480, 100.000],
    ["TopMetal1", 250.480, 300.000],
    ["TopMetal1", 250.480, 500.000],
    ["TopMetal1", 250.480, 700.000],
    ["TopMetal1", 250.480, 900.000],
    ["TopMetal1", 250.480, 1100.000],
    ["TopMetal1", 326.080, 100.000],
    ["TopMetal1", 326.080, 300.000],
    ["TopMetal1", 326.080, 500.000],
    ["TopMetal1", 326.080, 700.000],
    ["TopMetal1", 326.080, 900.000],
    ["TopMetal1", 326.080, 1100.000],
    ["TopMetal1", 401.680, 100.000],
    ["TopMetal1", 401.680, 300.000],
    ["TopMetal1", 401.680, 500.000],
    ["TopMetal1", 401.680, 700.000],
    ["TopMetal1", 401.680, 900.000],
    ["TopMetal1", 401.680, 1100.000],
    ["TopMetal1", 477.280, 100.000],
    ["TopMetal1", 477.280, 300.000],
    ["TopMetal1", 477.280, 500.000],
    ["TopMetal1", 477.280, 700.000],
    ["TopMetal1", 477.280, 900.000],
    ["TopMetal1", 477.280, 1100.000],
    ["TopMetal1", 552.880, 100.000],
    ["TopMetal1", 552.880, 300.000],
    ["TopMetal1", 552.880, 500.000],
    ["TopMetal1", 552.880, 700.000],
    ["TopMetal1", 552.880, 900.000],
    ["TopMetal1", 552.880, 1100.000],
    ["TopMetal1", 628.480, 100.000],
    ["TopMetal1", 628.480, 300.000],
    ["TopMetal1", 628.480, 500.000],
    ["TopMetal1", 628.480, 700.000],
    ["TopMetal1", 628.480, 900.000],
    ["TopMetal1", 628.480, 1100.000],
    ["TopMetal1", 704.080, 100.000],
    ["TopMetal1", 704.080, 300.000],
    ["TopMetal1", 704.080, 500.000],
    ["TopMetal1", 704.080, 700.000],
    ["TopMetal1", 704.080, 900.000],
    ["TopMetal1", 704.080, 1100.000],
    ["TopMetal1", 779.680, 100.000],
    ["TopMetal1", 779.680, 300.000],
    ["TopMetal1", 779.680, 500.000],
    ["TopMetal1", 779.680, 700.000],
    ["TopMetal1", 779.680, 900.000],
    ["TopMetal1", 779.680, 1100.000],
    ["TopMetal1", 855.280, 100.000],
    ["TopMetal1", 855.280, 300.000],
    ["TopMetal1", 855.280, 500.000],
    ["TopMetal1", 855.280, 700.000],
    ["TopMetal1", 855.280, 900.000],
    ["TopMetal1", 855.280, 1100.000],
    ["TopMetal1", 930.880, 100.000],
    ["TopMetal1", 930.880, 300.000],
    ["TopMetal1", 930.880, 500.000],
    ["TopMetal1", 930.880, 700.000],
    ["TopMetal1", 930.880, 900.000],
    ["TopMetal1", 930.880, 1100.000],
    ["TopMetal1", 1006.480, 100.000],
    ["TopMetal1", 1006.480, 300.000],
    ["TopMetal1", 1006.480, 500.000],
    ["TopMetal1", 1006.480, 700.000],
    ["TopMetal1", 1006.480, 900.000],
    ["TopMetal1", 1006.480, 1100.000],
    ["TopMetal1", 1082.080, 100.000],
    ["TopMetal1", 1082.080, 300.000],
    ["TopMetal1", 1082.080, 500.000],
    ["TopMetal1", 1082.080, 700.000],
    ["TopMetal1", 1082.080, 900.000],
    ["TopMetal1", 1082.080, 1100.000],
    ["TopMetal1", 1157.680, 100.000],
    ["TopMetal1", 1157.680, 300.000],
    ["TopMetal1", 1157.680, 500.000],
    ["TopMetal1", 1157.680, 700.000],
    ["TopMetal1", 1157.680, 900.000],
    ["TopMetal1", 1157.680, 1100.000],
    ["TopMetal1", 1233.280, 100.000],
    ["TopMetal1", 1233.280, 300.000],
    ["TopMetal1", 1233.280, 500.000],
    ["TopMetal1", 1233.280, 700.000],
    ["TopMetal1", 1233.280, 900.000],
    ["TopMetal1", 1233.280, 1100.000],
    ["TopMetal1", 1308.880, 100.000],
    ["TopMetal1", 1308.880, 300.000],
    ["TopMetal1", 1308.880, 500.000],
    ["TopMetal1", 1308.880, 700.000],
    ["TopMetal1", 1308.880, 900.000],
    ["TopMetal1", 1308.880, 1100.000],
    ["TopMetal1", 1384.480, 100.000],
    ["TopMetal1", 1384.480, 300.000],
    ["TopMetal1", 1384.480, 500.000],
    ["TopMetal1", 1384.480, 700.000],
    ["TopMetal1", 1384.480, 900.000],
    ["TopMetal1", 1384.480, 1100.000],
    ["TopMetal1", 1460.080, 100.000],
    ["TopMetal1", 1460.080, 300.000],
    ["TopMetal1", 1460.080, 500.000],
    ["TopMetal1", 1460.080, 700.000],
    ["TopMetal1", 1460.080, 900.000],
    ["TopMetal1", 1460.080, 1100.000],
    ["TopMetal1", 1535.680, 100.000],
    ["TopMetal1", 1535.680, 300.000],
    ["TopMetal1", 1535.680, 500.000],
    ["TopMetal1", 1535.680, 700.000],
    ["TopMetal1", 1535.680, 900.000],
    ["TopMetal1", 1535.680, 1100.000],
    ["TopMetal1", 1611.280, 100.000],
    ["TopMetal1", 1611.280, 300.000],
    ["TopMetal1", 1611.280, 500.000],
    ["TopMetal1", 1611.280, 700.000],
    ["TopMetal1", 1686.880, 100.000],
    ["TopMetal1", 1686.880, 300.000],
    ["TopMetal1", 1686.880, 500.000],
    ["TopMetal1", 1686.880, 700.000],
    ["TopMetal1", 1762.480, 100.000],
    ["TopMetal1", 1762.480, 300.000],
    ["TopMetal1", 1762.480, 500.000],
    ["TopMetal1", 1762.480, 700.000],
    ["TopMetal1", 1838.080, 100.000],
    ["TopMetal1", 1838.080, 300.000],
    ["TopMetal1", 1838.080, 500.000],
    ["TopMetal1", 1838.080, 700.000],
    ["TopMetal1", 1913.680, 100.000],
    ["TopMetal1", 1913.680, 300.000],
    ["TopMetal1", 1913.680, 500.000],
    ["TopMetal1", 1913.680, 700.000],
    ["TopMetal1", 1989.280, 100.000],
    ["TopMetal1", 1989.280, 300.000],
    ["TopMetal1", 1989.280, 500.000],
    ["TopMetal1", 1989.280, 700.000],
    ["TopMetal1", 2064.880, 100.000],
    ["TopMetal1", 2064.880, 300.000],
    ["TopMetal1", 2064.880, 500.000],
    ["TopMetal1", 2064.880, 700.000],
    ["TopMetal1", 2140.480, 100.000],
    ["TopMetal1", 2140.480, 300.000],
    ["TopMetal1", 2140.480, 500.000],
    ["TopMetal1", 2140.480, 700.000],
    ["TopMetal1", 2216.080, 100.000],
    ["TopMetal1", 2216.080, 300.000],
    ["TopMetal1", 2216.080, 500.000],
    ["TopMetal1", 2216.080, 700.000],
    ["TopMetal1", 2291.680, 100.000],
    ["TopMetal1", 2291.680, 300.000],
    ["TopMetal1", 2291.680, 500.000],
    ["TopMetal1", 2291.680, 700.000],
    ["TopMetal1", 2367.280, 100.000],
    ["TopMetal1", 2367.280, 300.000],
    ["TopMetal1", 2367.280, 500.000],
    ["TopMetal1", 2367.280, 700.000],
]
sources.VSS = [
    ["TopMetal1", 61.480, 110.000],
    ["TopMetal1", 61.480, 310.000],
    ["TopMetal1", 61.480, 510.000],
    ["TopMetal1", 61.480, 710.000],
    ["TopMetal1", 61.480, 910.000],
    ["TopMetal1", 61.480, 1110.000],
    ["TopMetal1", 137.080, 110.000],
    ["TopMetal1", 137.080, 310.000],
    ["TopMetal1", 137.080, 510.000],
    ["TopMetal1", 137.080, 710.000],
    ["TopMetal1", 137.080, 910.000],
    ["TopMetal1", 137.080, 1110.000],
    ["TopMetal1", 212.680, 110.000],
    ["TopMetal1", 212.680, 310.000],
    ["TopMetal1", 212.680, 510.000],
    ["TopMetal1", 212.680, 710.000],
    ["TopMetal1", 212.680, 910.000],
    ["TopMetal1", 212.680, 1110.000],
    ["TopMetal1", 288.280, 110.000],
    ["TopMetal1", 288.280, 310.000],
    ["TopMetal1", 288.280, 510.000],
    ["TopMetal1", 288.280, 710.000],
    ["TopMetal1", 288.280, 910.000],
    ["TopMetal1", 288.280, 1110.000],
    ["TopMetal1", 363.880, 110.000],
    ["TopMetal1", 363.880, 310.000],
    ["TopMetal1", 363.880, 510.000],
    ["TopMetal1", 363.880, 710.000],
    ["TopMetal1", 363.880, 910.000],
    ["TopMetal1", 363.880, 1110.000],
    ["TopMetal1", 439.480, 110.000],
    ["TopMetal1", 439.480, 310.000],
    ["TopMetal1", 439.480, 510.000],
    ["TopMetal1", 439.480, 710.000],
    ["TopMetal1", 439.480, 910.000],
    ["TopMetal1", 439.480, 1110.000],
    ["TopMetal1", 515.080, 110.000],
    ["TopMetal1", 515.080, 310.000],
    ["TopMetal1", 515.080, 510.000],
    ["TopMetal1", 515.080, 710.000],
    ["TopMetal1", 515.080, 910.000],
    ["TopMetal1", 515.080, 1110.000],
    ["TopMetal1", 590.680, 110.000],
    ["TopMetal1", 590.680, 310.000],
    ["TopMetal1", 590.680, 510.000],
    ["TopMetal1", 590.680, 710.000],
    ["TopMetal1", 590.680, 910.000],
    ["TopMetal1", 590.680, 1110.000],
    ["TopMetal1", 666.280, 110.000],
    ["TopMetal1", 666.280, 310.000],
    ["TopMetal1", 666.280, 510.000],
    ["TopMetal1", 666.280, 710.000],
    ["TopMetal1", 666.280, 910.000],
    ["TopMetal1", 666.280, 1110.000],
    ["TopMetal1", 741.880, 110.000],
    ["TopMetal1", 741.880, 310.000],
    ["TopMetal1", 741.880, 510.000],
    ["TopMetal1", 741.880, 710.000],
    ["TopMetal1", 741.880, 910.000],
    ["TopMetal1", 741.880, 1110.000],
    ["TopMetal1", 817.480, 110.000],
    ["TopMetal1", 817.480, 310.000],
    ["TopMetal1", 817.480, 510.000],
    ["TopMetal1", 817.480, 710.000],
    ["TopMetal1", 817.480, 910.000],
    ["TopMetal1", 817.480, 1110.000],
    ["TopMetal1", 893.080, 110.000],
    ["TopMetal1", 893.080, 310.000],
    ["TopMetal1", 893.080, 510.000],
    ["TopMetal1", 893.080, 710.000],
    ["TopMetal1", 893.080, 910.000],
    ["TopMetal1", 893.080, 1110.000],
    ["TopMetal1", 968.680, 110.000],
    ["TopMetal1", 968.680, 310.000],
    ["TopMetal1", 968.680, 510.000],
    ["TopMetal1", 968.680, 710.000],
    ["TopMetal1", 968.680, 910.000],
    ["TopMetal1", 968.680, 1110.000],
    ["TopMetal1", 1044.280, 110.000],
    ["TopMetal1", 1044.280, 310.000],
    ["TopMetal1", 1044.280, 510.000],
    ["TopMetal1", 1044.280, 710.000],
    ["TopMetal1", 1044.280, 910.000],
    ["TopMetal1", 1044.280, 1110.000],
    ["TopMetal1", 1119.880, 110.000],
    ["TopMetal1", 1119.880, 310.000],
    ["TopMetal1", 1119.880, 510.000],
    ["TopMetal1", 1119.880, 710.000],
    ["TopMetal1", 1119.880, 910.000],
    ["TopMetal1", 1119.880, 1110.000],
    ["TopMetal1", 1195.480, 110.000],
    ["TopMetal1", 1195.480, 310.000],
    ["TopMetal1", 1195.480, 510.000],
    ["TopMetal1", 1195.480, 710.000],
    ["TopMetal1", 1195.480, 910.000],
    ["TopMetal1", 1195.480, 1110.000],
    ["TopMetal1", 1271.080, 110.000],
    ["TopMetal1", 1271.080, 310.000],
    ["TopMetal1", 1271.080, 510.000],
    ["TopMetal1", 1271.080, 710.000],
    ["TopMetal1", 1271.080, 910.000],
    ["TopMetal1", 1271.080, 1110.000],
    ["TopMetal1", 1346.680, 110.000],
    ["TopMetal1", 1346.680, 310.000],
    ["TopMetal1", 1346.680, 510.000],
    ["TopMetal1", 1346.680, 710.000],
    ["TopMetal1", 1346.680, 910.000],
    ["TopMetal1", 1346.680, 1110.000],
    ["TopMetal1", 1422.280, 110.000],
    ["TopMetal1", 1422.280, 310.000],
    ["TopMetal1", 1422.280, 510.000],
    ["TopMetal1", 1422.280, 710.000],
    ["TopMetal1", 1422.280, 910.000],
    ["TopMetal1", 1422.280, 1110.000],
    ["TopMetal1", 1497.880, 110.000],
    ["TopMetal1", 1497.880, 310.000],
    ["TopMetal1", 1497.880, 510.000],
    ["TopMetal1", 1497.880, 710.000],
    ["TopMetal1", 1497.880, 910.000],
    ["TopMetal1", 1497.880, 1110.000],
    ["TopMetal1", 1573.480, 110.000],
    ["TopMetal1", 1573.480, 310.000],
    ["TopMetal1", 1573.480, 510.000],
    ["TopMetal1", 1573.480, 710.000],
    ["TopMetal1", 1573.480, 910.000],
    ["TopMetal1", 1573.480, 1110.000],
    ["TopMetal1", 1649.080, 110.000],
    ["TopMetal1", 1649.080, 310.000],
    ["TopMetal1", 1649.080, 510.000],
    ["TopMetal1", 1649.080, 710.000],
    ["TopMetal1", 1724.680, 110.000],
    ["TopMetal1", 1724.680, 310.000],
    ["TopMetal1", 1724.680, 510.000],
    ["TopMetal1", 1724.680, 710.000],
    ["TopMetal1", 1800.280, 110.000],
    ["TopMetal1", 1800.280, 310.000],
    ["TopMetal1", 1800.280, 510.000],
    ["TopMetal1", 1800.280, 710.000],
    ["TopMetal1", 1875.880, 110.000],
    ["TopMetal1", 1875.880, 310.000],
    ["TopMetal1", 1875.880, 510.000],
    ["TopMetal1", 1875.880, 710.000],
    ["TopMetal1", 1951.480, 110.000],
    ["TopMetal1", 1951.480, 310.000],
    ["TopMetal1", 1951.480, 510.000],
    ["TopMetal1", 1951.480, 710.000],
    ["TopMetal1", 2027.080, 110.000],
    ["TopMetal1", 2027.080, 310.000],
    ["TopMetal1", 2027.080, 510.000],
    ["TopMetal1", 2027.080, 710.000],
    ["TopMetal1", 2102.680, 110.000],
    ["TopMetal1", 2102.680, 310.000],
    ["TopMetal1", 2102.680, 510.000],
    ["TopMetal1", 2102.680, 710.000],
    ["TopMetal1", 2178.280, 110.000],
    ["TopMetal1", 2178.280, 310.000],
    ["TopMetal1", 2178.280, 510.000],
    ["TopMetal1", 2178.280, 710.000],
    ["TopMetal1", 2253.880, 110.000],
    ["TopMetal1", 2253.880, 310.000],
    ["TopMetal1", 2253.880, 510.000],
    ["TopMetal1", 2253.880, 710.000],
    ["TopMetal1", 2329.480, 110.000],
    ["TopMetal1", 2329.480, 310.000],
    ["TopMetal1", 2329.480, 510.000],
    ["TopMetal1", 2329.480, 710.000],
]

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
