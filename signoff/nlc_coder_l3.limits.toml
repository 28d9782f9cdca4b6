# Seine-NLC coder, three-lane derivative, IHP SG13G2, closed flat

kind = "block"
kit = "ihp-sg13g2"

# 32,000 cells estimated for three lanes; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks, functional mode (setup uncertainty 3% of the period)

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.292]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_dl"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Scan shift at 25 MHz on every clock port

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Pixel port, west, abuts the tap deserializer

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Downlink port, east

[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite and status, south, fabric across the die

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports in shift, a quarter of the shift period each way

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and every port in any mode

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the sustained-workload run

[[goal]]
figure = "bench_line_cycles"
max = 2816

[[goal]]
figure = "bench_stall_cycles"
max = 0

# Outline, fixed from this level's first synthesis: the 3:2 core that holds
# the cells, with the tree's and repairs' growth, and the nine macros at 54%
# utilization, and the die around it (core 3,090.24 x 2,060.10 um, die
# 3,110.40 x 2,082.78 um)

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.49
max = 1.51

[[goal]]
figure = "die_area_um2"
min = 6477500
max = 6479000
