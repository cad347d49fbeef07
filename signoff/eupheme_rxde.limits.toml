kind = "block"
kit = "asap7"
cells = 170000  # ceiling: twice the planned 85,000; trial synthesis with three engines gave about 126,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_64x64 = 1.5
fakeram_256x64 = 2.0
fakeram_32x46 = 0.5

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# WEST SEGMENT INGRESS
[[timing.port]]
name = "seg_*"
modes = ["func", "capture"]
input_ns = [0.060, 0.570]

# EAST EGRESS AND TAG INSTALL
[[timing.port]]
name = "eg_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "tag_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# SOUTH REGISTER RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_ingress_gbps"
min = 399

[[goal]]
figure = "bench_latency_ns"
max = 21.43

# OUTLINE
# The frozen outline: 64% utilization at 1.25:1 gives a die of about 241.7 x 301.9 um.
[[goal]]
figure = "die_area_um2"
max = 73000
