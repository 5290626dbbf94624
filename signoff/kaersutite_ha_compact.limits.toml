# Kaersutite-HA slice limits, compact derivative

kind = "block"
kit = "asap7"

# Planned size 95,000 cells, corrected from 82,000 to the synthesis at 200
# tracker entries, doubled as a ceiling for synthesis settings
cells = 190000

[limits]
# 3% per rail at 1.25 times the workload power, so 3 / 1.25 at the workload itself
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[timing]

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.030]

# Test clocks on the clk port
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_sg*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# West edge: ingress and completions
[[timing.port]]
name = "w_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# East edge: memory writes and commit acks
[[timing.port]]
name = "e_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# North edge: AHB
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# North edge: TAP
[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# North edge: scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# All 21 SRAMs: 19 of 351.12 um2 and 2 of 702.24 um2
[[goal]]
figure = "macro_area_um2"
min = 8075

# One full line every two cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# Fixed latencies, no conflict and idle scheduler or completion channel
[[goal]]
figure = "bench_header_to_data_cycles"
max = 10

[[goal]]
figure = "bench_ack_to_completion_cycles"
max = 8

# Compact derivative: at least 10% under the 43,463 um2 of the frozen outline, still 2:1
[[goal]]
figure = "die_area_um2"
max = 39116
