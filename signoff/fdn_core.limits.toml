# fdn_core: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 2.0                    # per rail

[routing]
top_layer = "Metal5"                 # signal and clock routing on Metal1 to Metal5
top_supply_layer = "TopMetal2"       # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 11.6                  # crossings and asynchronous inputs: within one core period

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 11.625                   # 86.016 MHz, 1792 x 48 kHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 40.0                     # 25 MHz, four groups 2.5 ns apart
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0                     # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.35]

# Ports, by interface and mode
[[timing.port]]
name = "ain_*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "aout_*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "jtag_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port and mode, clock ports too: 40% of its clock's period
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Macros at full size: eight 2048x64 banks, one 1024x64, one 1024x32 two-port
[[goal]]
figure = "macro_area_um2"
min = 4461000

# Throughput: cycles per slot-sample in the sustained workload
[[goal]]
figure = "bench_slot_cycles"
max = 144

# Outline fixed at RTL freeze: 3646.08 x 2804.76 um, 1.3:1 at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 10200000
max = 10250000
