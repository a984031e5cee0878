# Alnwick-DEMOD chip level, limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 34.78
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 34.78
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# tck in the boundary-scan mode, where the design has one (extest)

[[timing.clock]]
name = "tck"
modes = ["extest"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "*"
modes = ["func", "capture", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

# Sample link, against smp_clk at its pin

[[timing.port]]
name = "smp_data*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "smp_frame"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
against = "pin"

# Host link, against the forwarded host_clk

[[timing.port]]
name = "host_data*"
modes = ["func", "bist"]
output_ns = [0.0, 15.0]
against = "pin"

[[timing.port]]
name = "host_valid"
modes = ["func", "bist"]
output_ns = [0.0, 15.0]
against = "pin"

[[timing.port]]
name = "host_ready"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"

# TAP, against tck

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 22.0]
against = "pin"

# TAP in the boundary-scan mode, where the design has one (extest)

[[timing.port]]
name = "tdi"
modes = ["extest"]
input_ns = [0.0, 20.0]
against = "pin"
optional = true

[[timing.port]]
name = "tms"
modes = ["extest"]
input_ns = [0.0, 20.0]
against = "pin"
optional = true

[[timing.port]]
name = "tdo"
modes = ["extest"]
output_ns = [0.0, 22.0]
against = "pin"
optional = true

# Throughput, from the sustained workload

[[goal]]
figure = "bench_window_cycles"
max = 5800

[[goal]]
figure = "bench_lost_samples"
max = 0

[[goal]]
figure = "bench_workload_ksps"
min = 4000

# Outline: 52% utilization on a square die at RTL freeze (2,782.08 um die)

[[goal]]
figure = "die_area_um2"
max = 7739970
