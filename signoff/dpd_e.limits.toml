kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.695                # one core period bounds every crossing

# CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.695                   # 115 MHz at the slow corner
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 4.3]               # source across the die

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 3.1]              # the DAC interface abuts

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["tx_out_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_msps"               # FIGURE msps from the workload run
min = 115.0

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles from the workload run
max = 17

[[goal]]
figure = "bench_reload_cycles"      # FIGURE reload_cycles: all 1,024 table entries
max = 1100

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 20% below the bounding box of A0's L outline, 3,841,288 um2
max = 3073000

# POWER
[[goal]]
figure = "power_mw"                 # workload run, typical corner: revision D's goal, 20% below revision C's 78.6 mW
max = 62.9
