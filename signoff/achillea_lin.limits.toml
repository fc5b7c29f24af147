# Achillea-LIN sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# ADC lanes, south edge
[[timing.port]]
name = ["lane*_code*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# DDC, north edge
[[timing.port]]
name = ["ddc_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Packet streams and SYSREF, west edge
[[timing.port]]
name = ["pkt_*", "sysref"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 2.0

# Throughput and latency
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 17

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: cells and macros of the frozen RTL at 52% utilization,
# 2:1, with the die margin, about 24,630 um2
[[goal]]
figure = "die_area_um2"
max = 25000
