# Lane partition
include = "signoff/adapt_lane.limits.toml"
design = "designs/adapt_lane.json"

# The layout stage whose DEF the layout checks read; -D stage=place runs the
# netlist checks on the placed design before routing exists.
[vars]
stage = "final"

[files]
synth = "build/synth/adapt_lane/adapt_lane.v"
def = "build/layout/adapt_lane/$stage.def"
gds = "build/layout/adapt_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adapt_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adapt_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/adapt_lane/mbist.sdc"]

# Port budgets, derived from the top's in the constraints document
[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["upd_*"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The platform's typical view with its internal energy taken out (see
# scripts/macro_view.py); the limits add 1.2 mW to each instance.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macro_fault_pkg.sv", "sim/fakeregfile_64x64.sv"]
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

[[allow]]
what = "unread_input"
names = ["bist_address[6]"]
reason = "the top bit addresses the upper half of 128-word macros, which a lane of eight banks does not have"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no test logic of its own, and test_mode is read only by the scan gating that comes with the stitched chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power from the virus traffic alone, after the table loads
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
