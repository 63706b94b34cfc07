# Bhiwandi-EDM chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; this is a ceiling at twice that
cells = 64000

[limits]
# 2% of the supply at 1.25 times the workload's power
ir_drop_pct = 1.6

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# Crossings and asynchronous inputs: one core clock period
max_delay_ns = 10.0

# CLOCKS
[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 50.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# PORTS
[[timing.port]]
name = ["adc_meas*", "adc_ref*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_din", "ring_load"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_dout"]
modes = ["func", "bist"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

# Tester budgets on the scan clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# GOALS
[[goal]]
figure = "bench_max_report_latency_cycles"
max = 10240

[[goal]]
figure = "report_latency_spread"
value = "bench_max_report_latency_cycles - bench_min_report_latency_cycles"
max = 0

[[goal]]
figure = "bench_fit_cycles"
max = 8192

# Outline frozen with the RTL: 52% starting utilization, die 2,961 x 2,640 um
[[goal]]
figure = "die_area_um2"
max = 7817040
