# crozon_fec: implementation settings for sign-off
include = "signoff/crozon_fec.limits.toml"
design = "designs/crozon_fec.json"

# The five shift phases come from one tester clock, 1 ns apart.
related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[files]
synth = "build/crozon_fec/synth.v"
def = "build/crozon_fec/final.def"
gds = "build/crozon_fec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crozon_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crozon_fec.shift.sdc"]

[[macro]]
name = "fec_port"
lef = "build/fec_port/views/fec_port.lef"
gds = "build/fec_port/final.gds"
lib = { slow = "build/fec_port/views/fec_port_slow.lib", typical = "build/fec_port/views/fec_port_typical.lib", fast = "build/fec_port/views/fec_port_fast.lib" }
report = "build/signoff/fec_port_full/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the macro reset is asynchronous at the pin and enters through a two-stage synchronizer"

# The four partition reset registers shift on their partitions' phases at
# the head of chain 0, each crossing to the next phase through a lockup latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where scan chain 0 crosses from one shift phase to an earlier one"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Scan data in function mode is held like the strip's other ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, reset and the mode pins in function mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in shift, two fifths of the 5 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
# Bump feed points on the M9 straps under each pad, written by
# scripts/power_sources.py from flow/crozon_fec/bumps.tcl.
sources.VDD = [
  ["M9", 35.74, 12.54], ["M9", 35.74, 6.54], ["M9", 25.74, 12.54], ["M9", 25.74, 6.54],
  ["M9", 85.74, 12.54], ["M9", 85.74, 6.54], ["M9", 75.74, 12.54], ["M9", 75.74, 6.54],
  ["M9", 135.74, 12.54], ["M9", 135.74, 6.54], ["M9", 125.74, 12.54], ["M9", 125.74, 6.54],
  ["M9", 185.74, 12.54], ["M9", 185.74, 6.54], ["M9", 175.74, 12.54], ["M9", 175.74, 6.54],
  ["M9", 235.74, 12.54], ["M9", 235.74, 6.54], ["M9", 225.74, 12.54], ["M9", 225.74, 6.54],
  ["M9", 285.74, 12.54], ["M9", 285.74, 6.54], ["M9", 275.74, 12.54], ["M9", 275.74, 6.54],
  ["M9", 335.74, 12.54], ["M9", 335.74, 6.54], ["M9", 325.74, 12.54], ["M9", 325.74, 6.54],
  ["M9", 385.74, 12.54], ["M9", 385.74, 6.54], ["M9", 375.74, 12.54], ["M9", 375.74, 6.54],
  ["M9", 35.74, 66.54], ["M9", 35.74, 60.54], ["M9", 35.74, 54.54], ["M9", 25.74, 66.54],
  ["M9", 25.74, 60.54], ["M9", 25.74, 54.54], ["M9", 85.74, 66.54], ["M9", 85.74, 60.54],
  ["M9", 85.74, 54.54], ["M9", 75.74, 66.54], ["M9", 75.74, 60.54], ["M9", 75.74, 54.54],
  ["M9", 135.74, 66.54], ["M9", 135.74, 60.54], ["M9", 135.74, 54.54], ["M9", 125.74, 66.54],
  ["M9", 125.74, 60.54], ["M9", 125.74, 54.54], ["M9", 185.74, 66.54], ["M9", 185.74, 60.54],
  ["M9", 185.74, 54.54], ["M9", 175.74, 66.54], ["M9", 175.74, 60.54], ["M9", 175.74, 54.54],
  ["M9", 235.74, 66.54], ["M9", 235.74, 60.54], ["M9", 235.74, 54.54], ["M9", 225.74, 66.54],
  ["M9", 225.74, 60.54], ["M9", 225.74, 54.54], ["M9", 285.74, 66.54], ["M9", 285.74, 60.54],
  ["M9", 285.74, 54.54], ["M9", 275.74, 66.54], ["M9", 275.74, 60.54], ["M9", 275.74, 54.54],
  ["M9", 335.74, 66.54], ["M9", 335.74, 60.54], ["M9", 335.74, 54.54], ["M9", 325.74, 66.54],
  ["M9", 325.74, 60.54], ["M9", 325.74, 54.54], ["M9", 385.74, 66.54], ["M9", 385.74, 60.54],
  ["M9", 385.74, 54.54], ["M9", 375.74, 66.54], ["M9", 375.74, 60.54], ["M9", 375.74, 54.54],
  ["M9", 35.74, 114.54], ["M9", 35.74, 108.54], ["M9", 35.74, 102.54], ["M9", 25.74, 114.54],
  ["M9", 25.74, 108.54], ["M9", 25.74, 102.54], ["M9", 85.74, 114.54], ["M9", 85.74, 108.54],
  ["M9", 85.74, 102.54], ["M9", 75.74, 114.54], ["M9", 75.74, 108.54], ["M9", 75.74, 102.54],
  ["M9", 135.74, 114.54], ["M9", 135.74, 108.54], ["M9", 135.74, 102.54], ["M9", 125.74, 114.54],
  ["M9", 125.74, 108.54], ["M9", 125.74, 102.54], ["M9", 185.74, 114.54], ["M9", 185.74, 108.54],
  ["M9", 185.74, 102.54], ["M9", 175.74, 114.54], ["M9", 175.74, 108.54], ["M9", 175.74, 102.54],
  ["M9", 235.74, 114.54], ["M9", 235.74, 108.54], ["M9", 235.74, 102.54], ["M9", 225.74, 114.54],
  ["M9", 225.74, 108.54], ["M9", 225.74, 102.54], ["M9", 285.74, 114.54], ["M9", 285.74, 108.54],
  ["M9", 285.74, 102.54], ["M9", 275.74, 114.54], ["M9", 275.74, 108.54], ["M9", 275.74, 102.54],
  ["M9", 335.74, 114.54], ["M9", 335.74, 108.54], ["M9", 335.74, 102.54], ["M9", 325.74, 114.54],
  ["M9", 325.74, 108.54], ["M9", 325.74, 102.54], ["M9", 385.74, 114.54], ["M9", 385.74, 108.54],
  ["M9", 385.74, 102.54], ["M9", 375.74, 114.54], ["M9", 375.74, 108.54], ["M9", 375.74, 102.54],
  ["M9", 35.74, 162.54], ["M9", 35.74, 156.54], ["M9", 25.74, 162.54], ["M9", 25.74, 156.54],
  ["M9", 85.74, 162.54], ["M9", 85.74, 156.54], ["M9", 75.74, 162.54], ["M9", 75.74, 156.54],
  ["M9", 135.74, 162.54], ["M9", 135.74, 156.54], ["M9", 125.74, 162.54], ["M9", 125.74, 156.54],
  ["M9", 185.74, 162.54], ["M9", 185.74, 156.54], ["M9", 175.74, 162.54], ["M9", 175.74, 156.54],
  ["M9", 235.74, 162.54], ["M9", 235.74, 156.54], ["M9", 225.74, 162.54], ["M9", 225.74, 156.54],
  ["M9", 285.74, 162.54], ["M9", 285.74, 156.54], ["M9", 275.74, 162.54], ["M9", 275.74, 156.54],
  ["M9", 335.74, 162.54], ["M9", 335.74, 156.54], ["M9", 325.74, 162.54], ["M9", 325.74, 156.54],
  ["M9", 385.74, 162.54], ["M9", 385.74, 156.54], ["M9", 375.74, 162.54], ["M9", 375.74, 156.54],
  ["M9", 35.74, 216.54], ["M9", 35.74, 210.54], ["M9", 35.74, 204.54], ["M9", 25.74, 216.54],
  ["M9", 25.74, 210.54], ["M9", 25.74, 204.54], ["M9", 85.74, 216.54], ["M9", 85.74, 210.54],
  ["M9", 85.74, 204.54], ["M9", 75.74, 216.54], ["M9", 75.74, 210.54], ["M9", 75.74, 204.54],
  ["M9", 135.74, 216.54], ["M9", 135.74, 210.54], ["M9", 135.74, 204.54], ["M9", 125.74, 216.54],
  ["M9", 125.74, 210.54], ["M9", 125.74, 204.54], ["M9", 185.74, 216.54], ["M9", 185.74, 210.54],
  ["M9", 185.74, 204.54], ["M9", 175.74, 216.54], ["M9", 175.74, 210.54], ["M9", 175.74, 204.54],
  ["M9", 235.74, 216.54], ["M9", 235.74, 210.54], ["M9", 235.74, 204.54], ["M9", 225.74, 216.54],
  ["M9", 225.74, 210.54], ["M9", 225.74, 204.54], ["M9", 285.74, 216.54], ["M9", 285.74, 210.54],
  ["M9", 285.74, 204.54], ["M9", 275.74, 216.54], ["M9", 275.74, 210.54], ["M9", 275.74, 204.54],
  ["M9", 335.74, 216.54], ["M9", 335.74, 210.54], ["M9", 335.74, 204.54], ["M9", 325.74, 216.54],
  ["M9", 325.74, 210.54], ["M9", 325.74, 204.54], ["M9", 385.74, 216.54], ["M9", 385.74, 210.54],
  ["M9", 385.74, 204.54], ["M9", 375.74, 216.54], ["M9", 375.74, 210.54], ["M9", 375.74, 204.54],
]
sources.VSS = [
  ["M9", 60.74, 39.54], ["M9", 60.74, 33.54], ["M9", 60.74, 27.54], ["M9", 50.74, 39.54],
  ["M9", 50.74, 33.54], ["M9", 50.74, 27.54], ["M9", 110.74, 39.54], ["M9", 110.74, 33.54],
  ["M9", 110.74, 27.54], ["M9", 100.74, 39.54], ["M9", 100.74, 33.54], ["M9", 100.74, 27.54],
  ["M9", 160.74, 39.54], ["M9", 160.74, 33.54], ["M9", 160.74, 27.54], ["M9", 150.74, 39.54],
  ["M9", 150.74, 33.54], ["M9", 150.74, 27.54], ["M9", 210.74, 39.54], ["M9", 210.74, 33.54],
  ["M9", 210.74, 27.54], ["M9", 200.74, 39.54], ["M9", 200.74, 33.54], ["M9", 200.74, 27.54],
  ["M9", 260.74, 39.54], ["M9", 260.74, 33.54], ["M9", 260.74, 27.54], ["M9", 250.74, 39.54],
  ["M9", 250.74, 33.54], ["M9", 250.74, 27.54], ["M9", 310.74, 39.54], ["M9", 310.74, 33.54],
  ["M9", 310.74, 27.54], ["M9", 300.74, 39.54], ["M9", 300.74, 33.54], ["M9", 300.74, 27.54],
  ["M9", 360.74, 39.54], ["M9", 360.74, 33.54], ["M9", 360.74, 27.54], ["M9", 350.74, 39.54],
  ["M9", 350.74, 33.54], ["M9", 350.74, 27.54], ["M9", 410.74, 39.54], ["M9", 410.74, 33.54],
  ["M9", 410.74, 27.54], ["M9", 400.74, 39.54], ["M9", 400.74, 33.54], ["M9", 400.74, 27.54],
  ["M9", 60.74, 87.54], ["M9", 60.74, 81.54], ["M9", 50.74, 87.54], ["M9", 50.74, 81.54],
  ["M9", 110.74, 87.54], ["M9", 110.74, 81.54], ["M9", 100.74, 87.54], ["M9", 100.74, 81.54],
  ["M9", 160.74, 87.54], ["M9", 160.74, 81.54], ["M9", 150.74, 87.54], ["M9", 150.74, 81.54],
  ["M9", 210.74, 87.54], ["M9", 210.74, 81.54], ["M9", 200.74, 87.54], ["M9", 200.74, 81.54],
  ["M9", 260.74, 87.54], ["M9", 260.74, 81.54], ["M9", 250.74, 87.54], ["M9", 250.74, 81.54],
  ["M9", 310.74, 87.54], ["M9", 310.74, 81.54], ["M9", 300.74, 87.54], ["M9", 300.74, 81.54],
  ["M9", 360.74, 87.54], ["M9", 360.74, 81.54], ["M9", 350.74, 87.54], ["M9", 350.74, 81.54],
  ["M9", 410.74, 87.54], ["M9", 410.74, 81.54], ["M9", 400.74, 87.54], ["M9", 400.74, 81.54],
  ["M9", 60.74, 141.54], ["M9", 60.74, 135.54], ["M9", 60.74, 129.54], ["M9", 50.74, 141.54],
  ["M9", 50.74, 135.54], ["M9", 50.74, 129.54], ["M9", 110.74, 141.54], ["M9", 110.74, 135.54],
  ["M9", 110.74, 129.54], ["M9", 100.74, 141.54], ["M9", 100.74, 135.54], ["M9", 100.74, 129.54],
  ["M9", 160.74, 141.54], ["M9", 160.74, 135.54], ["M9", 160.74, 129.54], ["M9", 150.74, 141.54],
  ["M9", 150.74, 135.54], ["M9", 150.74, 129.54], ["M9", 210.74, 141.54], ["M9", 210.74, 135.54],
  ["M9", 210.74, 129.54], ["M9", 200.74, 141.54], ["M9", 200.74, 135.54], ["M9", 200.74, 129.54],
  ["M9", 260.74, 141.54], ["M9", 260.74, 135.54], ["M9", 260.74, 129.54], ["M9", 250.74, 141.54],
  ["M9", 250.74, 135.54], ["M9", 250.74, 129.54], ["M9", 310.74, 141.54], ["M9", 310.74, 135.54],
  ["M9", 310.74, 129.54], ["M9", 300.74, 141.54], ["M9", 300.74, 135.54], ["M9", 300.74, 129.54],
  ["M9", 360.74, 141.54], ["M9", 360.74, 135.54], ["M9", 360.74, 129.54], ["M9", 350.74, 141.54],
  ["M9", 350.74, 135.54], ["M9", 350.74, 129.54], ["M9", 410.74, 141.54], ["M9", 410.74, 135.54],
  ["M9", 410.74, 129.54], ["M9", 400.74, 141.54], ["M9", 400.74, 135.54], ["M9", 400.74, 129.54],
  ["M9", 60.74, 189.54], ["M9", 60.74, 183.54], ["M9", 60.74, 177.54], ["M9", 50.74, 189.54],
  ["M9", 50.74, 183.54], ["M9", 50.74, 177.54], ["M9", 110.74, 189.54], ["M9", 110.74, 183.54],
  ["M9", 110.74, 177.54], ["M9", 100.74, 189.54], ["M9", 100.74, 183.54], ["M9", 100.74, 177.54],
  ["M9", 160.74, 189.54], ["M9", 160.74, 183.54], ["M9", 160.74, 177.54], ["M9", 150.74, 189.54],
  ["M9", 150.74, 183.54], ["M9", 150.74, 177.54], ["M9", 210.74, 189.54], ["M9", 210.74, 183.54],
  ["M9", 210.74, 177.54], ["M9", 200.74, 189.54], ["M9", 200.74, 183.54], ["M9", 200.74, 177.54],
  ["M9", 260.74, 189.54], ["M9", 260.74, 183.54], ["M9", 260.74, 177.54], ["M9", 250.74, 189.54],
  ["M9", 250.74, 183.54], ["M9", 250.74, 177.54], ["M9", 310.74, 189.54], ["M9", 310.74, 183.54],
  ["M9", 310.74, 177.54], ["M9", 300.74, 189.54], ["M9", 300.74, 183.54], ["M9", 300.74, 177.54],
  ["M9", 360.74, 189.54], ["M9", 360.74, 183.54], ["M9", 360.74, 177.54], ["M9", 350.74, 189.54],
  ["M9", 350.74, 183.54], ["M9", 350.74, 177.54], ["M9", 410.74, 189.54], ["M9", 410.74, 183.54],
  ["M9", 410.74, 177.54], ["M9", 400.74, 189.54], ["M9", 400.74, 183.54], ["M9", 400.74, 177.54],
  ["M9", 60.74, 237.54], ["M9", 60.74, 231.54], ["M9", 50.74, 237.54], ["M9", 50.74, 231.54],
  ["M9", 110.74, 237.54], ["M9", 110.74, 231.54], ["M9", 100.74, 237.54], ["M9", 100.74, 231.54],
  ["M9", 160.74, 237.54], ["M9", 160.74, 231.54], ["M9", 150.74, 237.54], ["M9", 150.74, 231.54],
  ["M9", 210.74, 237.54], ["M9", 210.74, 231.54], ["M9", 200.74, 237.54], ["M9", 200.74, 231.54],
  ["M9", 260.74, 237.54], ["M9", 260.74, 231.54], ["M9", 250.74, 237.54], ["M9", 250.74, 231.54],
  ["M9", 310.74, 237.54], ["M9", 310.74, 231.54], ["M9", 300.74, 237.54], ["M9", 300.74, 231.54],
  ["M9", 360.74, 237.54], ["M9", 360.74, 231.54], ["M9", 350.74, 237.54], ["M9", 350.74, 231.54],
  ["M9", 410.74, 237.54], ["M9", 410.74, 231.54], ["M9", 400.74, 237.54], ["M9", 400.74, 231.54],
]

[[goal]]
figure = "power_mw"
max = 378
