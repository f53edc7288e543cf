# Top level
include = "signoff/adapt_top.limits.toml"
design = "design.json"

# The timing audits trace each of the 7,923 port bits alone, before and after
# the exceptions, at 0.35 to 0.6 s a bit with parasitics (a whole search of
# the timing graph each time), so an audit takes 90 to 160 minutes.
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
reason = "IEEE 1149.1 clears the TAP asynchronously, and TMS is held high through the release, which keeps the TAP in Test-Logic-Reset"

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
reason = "fail bits held while done is high, captured by the TAP only behind the synchronized done"

# Power from the virus traffic alone, after the table loads
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 17.400, 17.400], ["M9", 17.400, 21.400], ["M9", 17.400, 25.400], ["M9", 17.400, 29.400], ["M9", 11.000, 17.400], ["M9", 11.000, 21.400], ["M9", 11.000, 25.400], ["M9", 11.000, 29.400], ["M9", 17.400, 117.400], ["M9", 17.400, 121.400], ["M9", 17.400, 125.400], ["M9", 17.400, 129.400], ["M9", 11.000, 117.400], ["M9", 11.000, 121.400], ["M9", 11.000, 125.400], ["M9", 11.000, 129.400], ["M9", 17.400, 217.400], ["M9", 17.400, 221.400], ["M9", 17.400, 225.400], ["M9", 17.400, 229.400], ["M9", 11.000, 217.400], ["M9", 11.000, 221.400], ["M9", 11.000, 225.400], ["M9", 11.000, 229.400], ["M9", 17.400, 317.400], ["M9", 17.400, 321.400], ["M9", 17.400, 325.400], ["M9", 17.400, 329.400], ["M9", 11.000, 317.400], ["M9", 11.000, 321.400], ["M9", 11.000, 325.400], ["M9", 11.000, 329.400], ["M9", 17.400, 417.400], ["M9", 17.400, 421.400], ["M9", 17.400, 425.400], ["M9", 17.400, 429.400], ["M9", 11.000, 417.400], ["M9", 11.000, 421.400], ["M9", 11.000, 425.400], ["M9", 11.000, 429.400], ["M9", 68.600, 67.400], ["M9", 68.600, 71.400], ["M9", 68.600, 75.400], ["M9", 68.600, 79.400], ["M9", 62.200, 67.400], ["M9", 62.200, 71.400], ["M9", 62.200, 75.400], ["M9", 62.200, 79.400], ["M9", 68.600, 167.400], ["M9", 68.600, 171.400], ["M9", 68.600, 175.400], ["M9", 68.600, 179.400], ["M9", 62.200, 167.400], ["M9", 62.200, 171.400], ["M9", 62.200, 175.400], ["M9", 62.200, 179.400], ["M9", 68.600, 267.400], ["M9", 68.600, 271.400], ["M9", 68.600, 275.400], ["M9", 68.600, 279.400], ["M9", 62.200, 267.400], ["M9", 62.200, 271.400], ["M9", 62.200, 275.400], ["M9", 62.200, 279.400], ["M9", 68.600, 367.400], ["M9", 68.600, 371.400], ["M9", 68.600, 375.400], ["M9", 68.600, 379.400], ["M9", 62.200, 367.400], ["M9", 62.200, 371.400], ["M9", 62.200, 375.400], ["M9", 62.200, 379.400], ["M9", 68.600, 467.400], ["M9", 68.600, 471.400], ["M9", 68.600, 475.400], ["M9", 68.600, 479.400], ["M9", 62.200, 467.400], ["M9", 62.200, 471.400], ["M9", 62.200, 475.400], ["M9", 62.200, 479.400], ["M9", 119.800, 17.400], ["M9", 119.800, 21.400], ["M9", 119.800, 25.400], ["M9", 119.800, 29.400], ["M9", 113.400, 17.400], ["M9", 113.400, 21.400], ["M9", 113.400, 25.400], ["M9", 113.400, 29.400], ["M9", 107.000, 17.400], ["M9", 107.000, 21.400], ["M9", 107.000, 25.400], ["M9", 107.000, 29.400], ["M9", 119.800, 117.400], ["M9", 119.800, 121.400], ["M9", 119.800, 125.400], ["M9", 119.800, 129.400], ["M9", 113.400, 117.400], ["M9", 113.400, 121.400], ["M9", 113.400, 125.400], ["M9", 113.400, 129.400], ["M9", 107.000, 117.400], ["M9", 107.000, 121.400], ["M9", 107.000, 125.400], ["M9", 107.000, 129.400], ["M9", 119.800, 217.400], ["M9", 119.800, 221.400], ["M9", 119.800, 225.400], ["M9", 119.800, 229.400], ["M9", 113.400, 217.400], ["M9", 113.400, 221.400], ["M9", 113.400, 225.400], ["M9", 113.400, 229.400], ["M9", 107.000, 217.400], ["M9", 107.000, 221.400], ["M9", 107.000, 225.400], ["M9", 107.000, 229.400], ["M9", 119.800, 317.400], ["M9", 119.800, 321.400], ["M9", 119.800, 325.400], ["M9", 119.800, 329.400], ["M9", 113.400, 317.400], ["M9", 113.400, 321.400], ["M9", 113.400, 325.400], ["M9", 113.400, 329.400], ["M9", 107.000, 317.400], ["M9", 107.000, 321.400], ["M9", 107.000, 325.400], ["M9", 107.000, 329.400], ["M9", 119.800, 417.400], ["M9", 119.800, 421.400], ["M9", 119.800, 425.400], ["M9", 119.800, 429.400], ["M9", 113.400, 417.400], ["M9", 113.400, 421.400], ["M9", 113.400, 425.400], ["M9", 113.400, 429.400], ["M9", 107.000, 417.400], ["M9", 107.000, 421.400], ["M9", 107.000, 425.400], ["M9", 107.000, 429.400], ["M9", 171.000, 67.400], ["M9", 171.000, 71.400], ["M9", 171.000, 75.400], ["M9", 171.000, 79.400], ["M9", 164.600, 67.400], ["M9", 164.600, 71.400], ["M9", 164.600, 75.400], ["M9", 164.600, 79.400], ["M9", 158.200, 67.400], ["M9", 158.200, 71.400], ["M9", 158.200, 75.400], ["M9", 158.200, 79.400], ["M9", 171.000, 167.400], ["M9", 171.000, 171.400], ["M9", 171.000, 175.400], ["M9", 171.000, 179.400], ["M9", 164.600, 167.400], ["M9", 164.600, 171.400], ["M9", 164.600, 175.400], ["M9", 164.600, 179.400], ["M9", 158.200, 167.400], ["M9", 158.200, 171.400], ["M9", 158.200, 175.400], ["M9", 158.200, 179.400], ["M9", 171.000, 267.400], ["M9", 171.000, 271.400], ["M9", 171.000, 275.400], ["M9", 171.000, 279.400], ["M9", 164.600, 267.400], ["M9", 164.600, 271.400], ["M9", 164.600, 275.400], ["M9", 164.600, 279.400], ["M9", 158.200, 267.400], ["M9", 158.200, 271.400], ["M9", 158.200, 275.400], ["M9", 158.200, 279.400], ["M9", 171.000, 367.400], ["M9", 171.000, 371.400], ["M9", 171.000, 375.400], ["M9", 171.000, 379.400], ["M9", 164.600, 367.400], ["M9", 164.600, 371.400], ["M9", 164.600, 375.400], ["M9", 164.600, 379.400], ["M9", 158.200, 367.400], ["M9", 158.200, 371.400], ["M9", 158.200, 375.400], ["M9", 158.200, 379.400], ["M9", 171.000, 467.400], ["M9", 171.000, 471.400], ["M9", 171.000, 475.400], ["M9", 171.000, 479.400], ["M9", 164.600, 467.400], ["M9", 164.600, 471.400], ["M9", 164.600, 475.400], ["M9", 164.600, 479.400], ["M9", 158.200, 467.400], ["M9", 158.200, 471.400], ["M9", 158.200, 475.400], ["M9", 158.200, 479.400]]
sources.VSS = [["M9", 20.800, 67.400], ["M9", 20.800, 71.400], ["M9", 20.800, 75.400], ["M9", 20.800, 79.400], ["M9", 14.400, 67.400], ["M9", 14.400, 71.400], ["M9", 14.400, 75.400], ["M9", 14.400, 79.400], ["M9", 8.000, 67.400], ["M9", 8.000, 71.400], ["M9", 8.000, 75.400], ["M9", 8.000, 79.400], ["M9", 20.800, 167.400], ["M9", 20.800, 171.400], ["M9", 20.800, 175.400], ["M9", 20.800, 179.400], ["M9", 14.400, 167.400], ["M9", 14.400, 171.400], ["M9", 14.400, 175.400], ["M9", 14.400, 179.400], ["M9", 8.000, 167.400], ["M9", 8.000, 171.400], ["M9", 8.000, 175.400], ["M9", 8.000, 179.400], ["M9", 20.800, 267.400], ["M9", 20.800, 271.400], ["M9", 20.800, 275.400], ["M9", 20.800, 279.400], ["M9", 14.400, 267.400], ["M9", 14.400, 271.400], ["M9", 14.400, 275.400], ["M9", 14.400, 279.400], ["M9", 8.000, 267.400], ["M9", 8.000, 271.400], ["M9", 8.000, 275.400], ["M9", 8.000, 279.400], ["M9", 20.800, 367.400], ["M9", 20.800, 371.400], ["M9", 20.800, 375.400], ["M9", 20.800, 379.400], ["M9", 14.400, 367.400], ["M9", 14.400, 371.400], ["M9", 14.400, 375.400], ["M9", 14.400, 379.400], ["M9", 8.000, 367.400], ["M9", 8.000, 371.400], ["M9", 8.000, 375.400], ["M9", 8.000, 379.400], ["M9", 20.800, 467.400], ["M9", 20.800, 471.400], ["M9", 20.800, 475.400], ["M9", 20.800, 479.400], ["M9", 14.400, 467.400], ["M9", 14.400, 471.400], ["M9", 14.400, 475.400], ["M9", 14.400, 479.400], ["M9", 8.000, 467.400], ["M9", 8.000, 471.400], ["M9", 8.000, 475.400], ["M9", 8.000, 479.400], ["M9", 72.000, 17.400], ["M9", 72.000, 21.400], ["M9", 72.000, 25.400], ["M9", 72.000, 29.400], ["M9", 65.600, 17.400], ["M9", 65.600, 21.400], ["M9", 65.600, 25.400], ["M9", 65.600, 29.400], ["M9", 59.200, 17.400], ["M9", 59.200, 21.400], ["M9", 59.200, 25.400], ["M9", 59.200, 29.400], ["M9", 72.000, 117.400], ["M9", 72.000, 121.400], ["M9", 72.000, 125.400], ["M9", 72.000, 129.400], ["M9", 65.600, 117.400], ["M9", 65.600, 121.400], ["M9", 65.600, 125.400], ["M9", 65.600, 129.400], ["M9", 59.200, 117.400], ["M9", 59.200, 121.400], ["M9", 59.200, 125.400], ["M9", 59.200, 129.400], ["M9", 72.000, 217.400], ["M9", 72.000, 221.400], ["M9", 72.000, 225.400], ["M9", 72.000, 229.400], ["M9", 65.600, 217.400], ["M9", 65.600, 221.400], ["M9", 65.600, 225.400], ["M9", 65.600, 229.400], ["M9", 59.200, 217.400], ["M9", 59.200, 221.400], ["M9", 59.200, 225.400], ["M9", 59.200, 229.400], ["M9", 72.000, 317.400], ["M9", 72.000, 321.400], ["M9", 72.000, 325.400], ["M9", 72.000, 329.400], ["M9", 65.600, 317.400], ["M9", 65.600, 321.400], ["M9", 65.600, 325.400], ["M9", 65.600, 329.400], ["M9", 59.200, 317.400], ["M9", 59.200, 321.400], ["M9", 59.200, 325.400], ["M9", 59.200, 329.400], ["M9", 72.000, 417.400], ["M9", 72.000, 421.400], ["M9", 72.000, 425.400], ["M9", 72.000, 429.400], ["M9", 65.600, 417.400], ["M9", 65.600, 421.400], ["M9", 65.600, 425.400], ["M9", 65.600, 429.400], ["M9", 59.200, 417.400], ["M9", 59.200, 421.400], ["M9", 59.200, 425.400], ["M9", 59.200, 429.400], ["M9", 116.800, 67.400], ["M9", 116.800, 71.400], ["M9", 116.800, 75.400], ["M9", 116.800, 79.400], ["M9", 110.400, 67.400], ["M9", 110.400, 71.400], ["M9", 110.400, 75.400], ["M9", 110.400, 79.400], ["M9", 116.800, 167.400], ["M9", 116.800, 171.400], ["M9", 116.800, 175.400], ["M9", 116.800, 179.400], ["M9", 110.400, 167.400], ["M9", 110.400, 171.400], ["M9", 110.400, 175.400], ["M9", 110.400, 179.400], ["M9", 116.800, 267.400], ["M9", 116.800, 271.400], ["M9", 116.800, 275.400], ["M9", 116.800, 279.400], ["M9", 110.400, 267.400], ["M9", 110.400, 271.400], ["M9", 110.400, 275.400], ["M9", 110.400, 279.400], ["M9", 116.800, 367.400], ["M9", 116.800, 371.400], ["M9", 116.800, 375.400], ["M9", 116.800, 379.400], ["M9", 110.400, 367.400], ["M9", 110.400, 371.400], ["M9", 110.400, 375.400], ["M9", 110.400, 379.400], ["M9", 116.800, 467.400], ["M9", 116.800, 471.400], ["M9", 116.800, 475.400], ["M9", 116.800, 479.400], ["M9", 110.400, 467.400], ["M9", 110.400, 471.400], ["M9", 110.400, 475.400], ["M9", 110.400, 479.400], ["M9", 168.000, 17.400], ["M9", 168.000, 21.400], ["M9", 168.000, 25.400], ["M9", 168.000, 29.400], ["M9", 161.600, 17.400], ["M9", 161.600, 21.400], ["M9", 161.600, 25.400], ["M9", 161.600, 29.400], ["M9", 168.000, 117.400], ["M9", 168.000, 121.400], ["M9", 168.000, 125.400], ["M9", 168.000, 129.400], ["M9", 161.600, 117.400], ["M9", 161.600, 121.400], ["M9", 161.600, 125.400], ["M9", 161.600, 129.400], ["M9", 168.000, 217.400], ["M9", 168.000, 221.400], ["M9", 168.000, 225.400], ["M9", 168.000, 229.400], ["M9", 161.600, 217.400], ["M9", 161.600, 221.400], ["M9", 161.600, 225.400], ["M9", 161.600, 229.400], ["M9", 168.000, 317.400], ["M9", 168.000, 321.400], ["M9", 168.000, 325.400], ["M9", 168.000, 329.400], ["M9", 161.600, 317.400], ["M9", 161.600, 321.400], ["M9", 161.600, 325.400], ["M9", 161.600, 329.400], ["M9", 168.000, 417.400], ["M9", 168.000, 421.400], ["M9", 168.000, 425.400], ["M9", 168.000, 429.400], ["M9", 161.600, 417.400], ["M9", 161.600, 421.400], ["M9", 161.600, 425.400], ["M9", 161.600, 429.400]]
