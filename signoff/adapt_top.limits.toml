# Top level of the adaptation engine: limits from the specification.
kind = "block"
kit = "asap7"

# Ceiling for the top's own synthesized netlist, twice the planned 12,000 instances.
cells = 24000

[limits]
# Static drop at 1x virus power. The 3% limit applies at 1.25x, so 2.4% at 1x,
# shared as 1.6% in the top grid and 0.8% inside each partition.
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

# Clocks by mode. The configuration clock is the core clock divided by two.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "mbist"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "mbist"]
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["smp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["upd_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["tck", "tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_tap_updates_per_cycle"
min = 32

[[goal]]
figure = "bench_sample_to_update_cycles"
max = 8

# Outline at RTL freeze: 179.28 x 496.8 um, eight lanes stacked with their
# channels and margins.
[[goal]]
figure = "die_area_um2"
max = 89066.4
