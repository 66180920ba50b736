# Pulse compressor and trace store: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.524
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_acq"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, both clocks from the tester
[[timing.clock]]
name = ["clk_core", "clk_acq"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Pixel engine lanes and buffer handover
[[timing.port]]
name = ["pix*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.8]

# Capture link, status stream, scan ports in functional mode
[[timing.port]]
name = ["cap*", "sts*", "scan*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and read latency, as the testbench measures them
[[goal]]
figure = "bench_pair_cycles"
max = 256

[[goal]]
figure = "bench_transmit_cycles"
max = 4100

[[goal]]
figure = "bench_max_read_latency"
max = 7

[[goal]]
figure = "bench_max_read_rate"
min = 4

# Outline, fixed at RTL freeze: a 4:1 strip at 52% utilization,
# die 4295.04 x 1088.64 um (core 4274.88 x 1065.96 um)
[[goal]]
figure = "die_area_um2"
min = 4675700
max = 4675800
