# Lane partition of the adaptation engine: limits from the specification.
kind = "block"
kit = "asap7"

# Ceiling for the synthesized netlist, twice the planned 24,000 instances.
cells = 48000

[limits]
# Static drop at 1x virus power. The 3% limit applies at 1.25x, so 2.4% at 1x,
# shared as 0.8% inside the partition and 1.6% in the top grid.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
macro_mw = { fakeregfile_64x64 = 1.2 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "mbist"]
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_tap_updates_per_cycle"
min = 32

# Outline at RTL freeze: 170.64 x 51.84 um, from 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 8846.0
