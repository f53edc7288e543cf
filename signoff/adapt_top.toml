# Top level
include = "signoff/adapt_top.limits.toml"
design = "design.json"

# The timing audits trace each of the 7,923 port bits alone, before and after
# the exceptions, at 0.35 to 0.6 s a bit with parasitics (a whole search of
# the timing graph each time). On release 1.3's layouts the audits took 42
# minutes (runs/release_1_3_signoff.rst).
patience = 3

# The layout stage whose DEF the layout checks read; -D stage=place runs the
# netlist checks on the placed design before routing exists.
[vars]
stage = "final"

[files]
synth = "build/synth/adapt_top/adapt_top.v"
def = "build/layout/adapt_top/$stage.def"
gds = "build/layout/adapt_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adapt_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adapt_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/adapt_top/mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macro_fault_pkg.sv", "sim/fakeregfile_64x64.sv"]

[[macro]]
name = "adapt_lane"
lef = "build/layout/adapt_lane/views/adapt_lane.lef"
gds = "build/layout/adapt_lane/final.gds"
lib = { slow = "build/layout/adapt_lane/views/adapt_lane_ss.lib", typical = "build/layout/adapt_lane/views/adapt_lane_tt.lib", fast = "build/layout/adapt_lane/views/adapt_lane_ff.lib" }
report = "build/signoff-full/adapt_lane/report.json"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the specification ignores the AXI protection bits"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is not decoded"

[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and each scan input reaches its lane or chain through a gate with test_mode; in functional mode scan_en and the scan inputs are 0"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP into Test-Logic-Reset. In that state only bit 0 of the state register can change at the first tck edge after release, and every other flop that trst_n clears keeps its value. Both outcomes are legal states, so a recovery violation only decides whether that edge is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.bist_request*"]
reason = "four-phase BIST request from the TAP into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller.tap_acknowledge*", "u_bist_controller.done*", "u_bist_controller.running_registered*"]
reason = "acknowledge, running and done of the BIST handshake into two-flop synchronizers on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller.fail_copy*"]
reason = "fail bits loaded as done rises and kept through a core reset, captured by the TAP only behind the synchronized done, which has fallen before the next load unless tck stops for a whole run"

# Power from the virus traffic alone, after the table loads
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 17.140, 17.400], ["M9", 17.140, 21.400], ["M9", 17.140, 25.400], ["M9", 17.140, 29.400], ["M9", 7.140, 17.400], ["M9", 7.140, 21.400], ["M9", 7.140, 25.400], ["M9", 7.140, 29.400], ["M9", 17.140, 117.400], ["M9", 17.140, 121.400], ["M9", 17.140, 125.400], ["M9", 17.140, 129.400], ["M9", 7.140, 117.400], ["M9", 7.140, 121.400], ["M9", 7.140, 125.400], ["M9", 7.140, 129.400], ["M9", 17.140, 217.400], ["M9", 17.140, 221.400], ["M9", 17.140, 225.400], ["M9", 17.140, 229.400], ["M9", 7.140, 217.400], ["M9", 7.140, 221.400], ["M9", 7.140, 225.400], ["M9", 7.140, 229.400], ["M9", 17.140, 317.400], ["M9", 17.140, 321.400], ["M9", 17.140, 325.400], ["M9", 17.140, 329.400], ["M9", 7.140, 317.400], ["M9", 7.140, 321.400], ["M9", 7.140, 325.400], ["M9", 7.140, 329.400], ["M9", 17.140, 417.400], ["M9", 17.140, 421.400], ["M9", 17.140, 425.400], ["M9", 17.140, 429.400], ["M9", 7.140, 417.400], ["M9", 7.140, 421.400], ["M9", 7.140, 425.400], ["M9", 7.140, 429.400], ["M9", 67.140, 67.400], ["M9", 67.140, 71.400], ["M9", 67.140, 75.400], ["M9", 67.140, 79.400], ["M9", 57.140, 67.400], ["M9", 57.140, 71.400], ["M9", 57.140, 75.400], ["M9", 57.140, 79.400], ["M9", 67.140, 167.400], ["M9", 67.140, 171.400], ["M9", 67.140, 175.400], ["M9", 67.140, 179.400], ["M9", 57.140, 167.400], ["M9", 57.140, 171.400], ["M9", 57.140, 175.400], ["M9", 57.140, 179.400], ["M9", 67.140, 267.400], ["M9", 67.140, 271.400], ["M9", 67.140, 275.400], ["M9", 67.140, 279.400], ["M9", 57.140, 267.400], ["M9", 57.140, 271.400], ["M9", 57.140, 275.400], ["M9", 57.140, 279.400], ["M9", 67.140, 367.400], ["M9", 67.140, 371.400], ["M9", 67.140, 375.400], ["M9", 67.140, 379.400], ["M9", 57.140, 367.400], ["M9", 57.140, 371.400], ["M9", 57.140, 375.400], ["M9", 57.140, 379.400], ["M9", 67.140, 467.400], ["M9", 67.140, 471.400], ["M9", 67.140, 475.400], ["M9", 67.140, 479.400], ["M9", 57.140, 467.400], ["M9", 57.140, 471.400], ["M9", 57.140, 475.400], ["M9", 57.140, 479.400], ["M9", 117.140, 17.400], ["M9", 117.140, 21.400], ["M9", 117.140, 25.400], ["M9", 117.140, 29.400], ["M9", 107.140, 17.400], ["M9", 107.140, 21.400], ["M9", 107.140, 25.400], ["M9", 107.140, 29.400], ["M9", 117.140, 117.400], ["M9", 117.140, 121.400], ["M9", 117.140, 125.400], ["M9", 117.140, 129.400], ["M9", 107.140, 117.400], ["M9", 107.140, 121.400], ["M9", 107.140, 125.400], ["M9", 107.140, 129.400], ["M9", 117.140, 217.400], ["M9", 117.140, 221.400], ["M9", 117.140, 225.400], ["M9", 117.140, 229.400], ["M9", 107.140, 217.400], ["M9", 107.140, 221.400], ["M9", 107.140, 225.400], ["M9", 107.140, 229.400], ["M9", 117.140, 317.400], ["M9", 117.140, 321.400], ["M9", 117.140, 325.400], ["M9", 117.140, 329.400], ["M9", 107.140, 317.400], ["M9", 107.140, 321.400], ["M9", 107.140, 325.400], ["M9", 107.140, 329.400], ["M9", 117.140, 417.400], ["M9", 117.140, 421.400], ["M9", 117.140, 425.400], ["M9", 117.140, 429.400], ["M9", 107.140, 417.400], ["M9", 107.140, 421.400], ["M9", 107.140, 425.400], ["M9", 107.140, 429.400], ["M9", 167.140, 67.400], ["M9", 167.140, 71.400], ["M9", 167.140, 75.400], ["M9", 167.140, 79.400], ["M9", 157.140, 67.400], ["M9", 157.140, 71.400], ["M9", 157.140, 75.400], ["M9", 157.140, 79.400], ["M9", 167.140, 167.400], ["M9", 167.140, 171.400], ["M9", 167.140, 175.400], ["M9", 167.140, 179.400], ["M9", 157.140, 167.400], ["M9", 157.140, 171.400], ["M9", 157.140, 175.400], ["M9", 157.140, 179.400], ["M9", 167.140, 267.400], ["M9", 167.140, 271.400], ["M9", 167.140, 275.400], ["M9", 167.140, 279.400], ["M9", 157.140, 267.400], ["M9", 157.140, 271.400], ["M9", 157.140, 275.400], ["M9", 157.140, 279.400], ["M9", 167.140, 367.400], ["M9", 167.140, 371.400], ["M9", 167.140, 375.400], ["M9", 167.140, 379.400], ["M9", 157.140, 367.400], ["M9", 157.140, 371.400], ["M9", 157.140, 375.400], ["M9", 157.140, 379.400], ["M9", 167.140, 467.400], ["M9", 167.140, 471.400], ["M9", 167.140, 475.400], ["M9", 167.140, 479.400], ["M9", 157.140, 467.400], ["M9", 157.140, 471.400], ["M9", 157.140, 475.400], ["M9", 157.140, 479.400]]
sources.VSS = [["M9", 22.140, 67.400], ["M9", 22.140, 71.400], ["M9", 22.140, 75.400], ["M9", 22.140, 79.400], ["M9", 12.140, 67.400], ["M9", 12.140, 71.400], ["M9", 12.140, 75.400], ["M9", 12.140, 79.400], ["M9", 22.140, 167.400], ["M9", 22.140, 171.400], ["M9", 22.140, 175.400], ["M9", 22.140, 179.400], ["M9", 12.140, 167.400], ["M9", 12.140, 171.400], ["M9", 12.140, 175.400], ["M9", 12.140, 179.400], ["M9", 22.140, 267.400], ["M9", 22.140, 271.400], ["M9", 22.140, 275.400], ["M9", 22.140, 279.400], ["M9", 12.140, 267.400], ["M9", 12.140, 271.400], ["M9", 12.140, 275.400], ["M9", 12.140, 279.400], ["M9", 22.140, 367.400], ["M9", 22.140, 371.400], ["M9", 22.140, 375.400], ["M9", 22.140, 379.400], ["M9", 12.140, 367.400], ["M9", 12.140, 371.400], ["M9", 12.140, 375.400], ["M9", 12.140, 379.400], ["M9", 22.140, 467.400], ["M9", 22.140, 471.400], ["M9", 22.140, 475.400], ["M9", 22.140, 479.400], ["M9", 12.140, 467.400], ["M9", 12.140, 471.400], ["M9", 12.140, 475.400], ["M9", 12.140, 479.400], ["M9", 72.140, 17.400], ["M9", 72.140, 21.400], ["M9", 72.140, 25.400], ["M9", 72.140, 29.400], ["M9", 62.140, 17.400], ["M9", 62.140, 21.400], ["M9", 62.140, 25.400], ["M9", 62.140, 29.400], ["M9", 72.140, 117.400], ["M9", 72.140, 121.400], ["M9", 72.140, 125.400], ["M9", 72.140, 129.400], ["M9", 62.140, 117.400], ["M9", 62.140, 121.400], ["M9", 62.140, 125.400], ["M9", 62.140, 129.400], ["M9", 72.140, 217.400], ["M9", 72.140, 221.400], ["M9", 72.140, 225.400], ["M9", 72.140, 229.400], ["M9", 62.140, 217.400], ["M9", 62.140, 221.400], ["M9", 62.140, 225.400], ["M9", 62.140, 229.400], ["M9", 72.140, 317.400], ["M9", 72.140, 321.400], ["M9", 72.140, 325.400], ["M9", 72.140, 329.400], ["M9", 62.140, 317.400], ["M9", 62.140, 321.400], ["M9", 62.140, 325.400], ["M9", 62.140, 329.400], ["M9", 72.140, 417.400], ["M9", 72.140, 421.400], ["M9", 72.140, 425.400], ["M9", 72.140, 429.400], ["M9", 62.140, 417.400], ["M9", 62.140, 421.400], ["M9", 62.140, 425.400], ["M9", 62.140, 429.400], ["M9", 122.140, 67.400], ["M9", 122.140, 71.400], ["M9", 122.140, 75.400], ["M9", 122.140, 79.400], ["M9", 112.140, 67.400], ["M9", 112.140, 71.400], ["M9", 112.140, 75.400], ["M9", 112.140, 79.400], ["M9", 122.140, 167.400], ["M9", 122.140, 171.400], ["M9", 122.140, 175.400], ["M9", 122.140, 179.400], ["M9", 112.140, 167.400], ["M9", 112.140, 171.400], ["M9", 112.140, 175.400], ["M9", 112.140, 179.400], ["M9", 122.140, 267.400], ["M9", 122.140, 271.400], ["M9", 122.140, 275.400], ["M9", 122.140, 279.400], ["M9", 112.140, 267.400], ["M9", 112.140, 271.400], ["M9", 112.140, 275.400], ["M9", 112.140, 279.400], ["M9", 122.140, 367.400], ["M9", 122.140, 371.400], ["M9", 122.140, 375.400], ["M9", 122.140, 379.400], ["M9", 112.140, 367.400], ["M9", 112.140, 371.400], ["M9", 112.140, 375.400], ["M9", 112.140, 379.400], ["M9", 122.140, 467.400], ["M9", 122.140, 471.400], ["M9", 122.140, 475.400], ["M9", 122.140, 479.400], ["M9", 112.140, 467.400], ["M9", 112.140, 471.400], ["M9", 112.140, 475.400], ["M9", 112.140, 479.400], ["M9", 172.140, 17.400], ["M9", 172.140, 21.400], ["M9", 172.140, 25.400], ["M9", 172.140, 29.400], ["M9", 162.140, 17.400], ["M9", 162.140, 21.400], ["M9", 162.140, 25.400], ["M9", 162.140, 29.400], ["M9", 172.140, 117.400], ["M9", 172.140, 121.400], ["M9", 172.140, 125.400], ["M9", 172.140, 129.400], ["M9", 162.140, 117.400], ["M9", 162.140, 121.400], ["M9", 162.140, 125.400], ["M9", 162.140, 129.400], ["M9", 172.140, 217.400], ["M9", 172.140, 221.400], ["M9", 172.140, 225.400], ["M9", 172.140, 229.400], ["M9", 162.140, 217.400], ["M9", 162.140, 221.400], ["M9", 162.140, 225.400], ["M9", 162.140, 229.400], ["M9", 172.140, 317.400], ["M9", 172.140, 321.400], ["M9", 172.140, 325.400], ["M9", 172.140, 329.400], ["M9", 162.140, 317.400], ["M9", 162.140, 321.400], ["M9", 162.140, 325.400], ["M9", 162.140, 329.400], ["M9", 172.140, 417.400], ["M9", 172.140, 421.400], ["M9", 172.140, 425.400], ["M9", 172.140, 429.400], ["M9", 162.140, 417.400], ["M9", 162.140, 421.400], ["M9", 162.140, 425.400], ["M9", 162.140, 429.400]]

# Faults of this design that its bench must catch
# The core reset's status held until a cfg edge has sampled it: without the
# hold, a two-cycle core reset between the cfg edges of a phase change leaves
# CONTROL's enables set, which the resets run reads (+test=reset_pulses).
[[fault]]
patch = "tests/cases/faults/core_reset_held.patch"
fails = "bench"
