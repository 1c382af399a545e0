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
  ["M9", 33.58, 11.46], ["M9", 33.58, 5.46], ["M9", 23.58, 11.46], ["M9", 23.58, 5.46],
  ["M9", 83.58, 11.46], ["M9", 83.58, 5.46], ["M9", 73.58, 11.46], ["M9", 73.58, 5.46],
  ["M9", 133.58, 11.46], ["M9", 133.58, 5.46], ["M9", 123.58, 11.46], ["M9", 123.58, 5.46],
  ["M9", 183.58, 11.46], ["M9", 183.58, 5.46], ["M9", 173.58, 11.46], ["M9", 173.58, 5.46],
  ["M9", 233.58, 11.46], ["M9", 233.58, 5.46], ["M9", 223.58, 11.46], ["M9", 223.58, 5.46],
  ["M9", 283.58, 11.46], ["M9", 283.58, 5.46], ["M9", 273.58, 11.46], ["M9", 273.58, 5.46],
  ["M9", 333.58, 11.46], ["M9", 333.58, 5.46], ["M9", 323.58, 11.46], ["M9", 323.58, 5.46],
  ["M9", 383.58, 11.46], ["M9", 383.58, 5.46], ["M9", 373.58, 11.46], ["M9", 373.58, 5.46],
  ["M9", 33.58, 65.46], ["M9", 33.58, 59.46], ["M9", 33.58, 53.46], ["M9", 23.58, 65.46],
  ["M9", 23.58, 59.46], ["M9", 23.58, 53.46], ["M9", 83.58, 65.46], ["M9", 83.58, 59.46],
  ["M9", 83.58, 53.46], ["M9", 73.58, 65.46], ["M9", 73.58, 59.46], ["M9", 73.58, 53.46],
  ["M9", 133.58, 65.46], ["M9", 133.58, 59.46], ["M9", 133.58, 53.46], ["M9", 123.58, 65.46],
  ["M9", 123.58, 59.46], ["M9", 123.58, 53.46], ["M9", 183.58, 65.46], ["M9", 183.58, 59.46],
  ["M9", 183.58, 53.46], ["M9", 173.58, 65.46], ["M9", 173.58, 59.46], ["M9", 173.58, 53.46],
  ["M9", 233.58, 65.46], ["M9", 233.58, 59.46], ["M9", 233.58, 53.46], ["M9", 223.58, 65.46],
  ["M9", 223.58, 59.46], ["M9", 223.58, 53.46], ["M9", 283.58, 65.46], ["M9", 283.58, 59.46],
  ["M9", 283.58, 53.46], ["M9", 273.58, 65.46], ["M9", 273.58, 59.46], ["M9", 273.58, 53.46],
  ["M9", 333.58, 65.46], ["M9", 333.58, 59.46], ["M9", 333.58, 53.46], ["M9", 323.58, 65.46],
  ["M9", 323.58, 59.46], ["M9", 323.58, 53.46], ["M9", 383.58, 65.46], ["M9", 383.58, 59.46],
  ["M9", 383.58, 53.46], ["M9", 373.58, 65.46], ["M9", 373.58, 59.46], ["M9", 373.58, 53.46],
  ["M9", 33.58, 113.46], ["M9", 33.58, 107.46], ["M9", 33.58, 101.46], ["M9", 23.58, 113.46],
  ["M9", 23.58, 107.46], ["M9", 23.58, 101.46], ["M9", 83.58, 113.46], ["M9", 83.58, 107.46],
  ["M9", 83.58, 101.46], ["M9", 73.58, 113.46], ["M9", 73.58, 107.46], ["M9", 73.58, 101.46],
  ["M9", 133.58, 113.46], ["M9", 133.58, 107.46], ["M9", 133.58, 101.46], ["M9", 123.58, 113.46],
  ["M9", 123.58, 107.46], ["M9", 123.58, 101.46], ["M9", 183.58, 113.46], ["M9", 183.58, 107.46],
  ["M9", 183.58, 101.46], ["M9", 173.58, 113.46], ["M9", 173.58, 107.46], ["M9", 173.58, 101.46],
  ["M9", 233.58, 113.46], ["M9", 233.58, 107.46], ["M9", 233.58, 101.46], ["M9", 223.58, 113.46],
  ["M9", 223.58, 107.46], ["M9", 223.58, 101.46], ["M9", 283.58, 113.46], ["M9", 283.58, 107.46],
  ["M9", 283.58, 101.46], ["M9", 273.58, 113.46], ["M9", 273.58, 107.46], ["M9", 273.58, 101.46],
  ["M9", 333.58, 113.46], ["M9", 333.58, 107.46], ["M9", 333.58, 101.46], ["M9", 323.58, 113.46],
  ["M9", 323.58, 107.46], ["M9", 323.58, 101.46], ["M9", 383.58, 113.46], ["M9", 383.58, 107.46],
  ["M9", 383.58, 101.46], ["M9", 373.58, 113.46], ["M9", 373.58, 107.46], ["M9", 373.58, 101.46],
  ["M9", 33.58, 161.46], ["M9", 33.58, 155.46], ["M9", 23.58, 161.46], ["M9", 23.58, 155.46],
  ["M9", 83.58, 161.46], ["M9", 83.58, 155.46], ["M9", 73.58, 161.46], ["M9", 73.58, 155.46],
  ["M9", 133.58, 161.46], ["M9", 133.58, 155.46], ["M9", 123.58, 161.46], ["M9", 123.58, 155.46],
  ["M9", 183.58, 161.46], ["M9", 183.58, 155.46], ["M9", 173.58, 161.46], ["M9", 173.58, 155.46],
  ["M9", 233.58, 161.46], ["M9", 233.58, 155.46], ["M9", 223.58, 161.46], ["M9", 223.58, 155.46],
  ["M9", 283.58, 161.46], ["M9", 283.58, 155.46], ["M9", 273.58, 161.46], ["M9", 273.58, 155.46],
  ["M9", 333.58, 161.46], ["M9", 333.58, 155.46], ["M9", 323.58, 161.46], ["M9", 323.58, 155.46],
  ["M9", 383.58, 161.46], ["M9", 383.58, 155.46], ["M9", 373.58, 161.46], ["M9", 373.58, 155.46],
  ["M9", 33.58, 215.46], ["M9", 33.58, 209.46], ["M9", 33.58, 203.46], ["M9", 23.58, 215.46],
  ["M9", 23.58, 209.46], ["M9", 23.58, 203.46], ["M9", 83.58, 215.46], ["M9", 83.58, 209.46],
  ["M9", 83.58, 203.46], ["M9", 73.58, 215.46], ["M9", 73.58, 209.46], ["M9", 73.58, 203.46],
  ["M9", 133.58, 215.46], ["M9", 133.58, 209.46], ["M9", 133.58, 203.46], ["M9", 123.58, 215.46],
  ["M9", 123.58, 209.46], ["M9", 123.58, 203.46], ["M9", 183.58, 215.46], ["M9", 183.58, 209.46],
  ["M9", 183.58, 203.46], ["M9", 173.58, 215.46], ["M9", 173.58, 209.46], ["M9", 173.58, 203.46],
  ["M9", 233.58, 215.46], ["M9", 233.58, 209.46], ["M9", 233.58, 203.46], ["M9", 223.58, 215.46],
  ["M9", 223.58, 209.46], ["M9", 223.58, 203.46], ["M9", 283.58, 215.46], ["M9", 283.58, 209.46],
  ["M9", 283.58, 203.46], ["M9", 273.58, 215.46], ["M9", 273.58, 209.46], ["M9", 273.58, 203.46],
  ["M9", 333.58, 215.46], ["M9", 333.58, 209.46], ["M9", 333.58, 203.46], ["M9", 323.58, 215.46],
  ["M9", 323.58, 209.46], ["M9", 323.58, 203.46], ["M9", 383.58, 215.46], ["M9", 383.58, 209.46],
  ["M9", 383.58, 203.46], ["M9", 373.58, 215.46], ["M9", 373.58, 209.46], ["M9", 373.58, 203.46],
]
sources.VSS = [
  ["M9", 58.58, 38.46], ["M9", 58.58, 32.46], ["M9", 58.58, 26.46], ["M9", 48.58, 38.46],
  ["M9", 48.58, 32.46], ["M9", 48.58, 26.46], ["M9", 108.58, 38.46], ["M9", 108.58, 32.46],
  ["M9", 108.58, 26.46], ["M9", 98.58, 38.46], ["M9", 98.58, 32.46], ["M9", 98.58, 26.46],
  ["M9", 158.58, 38.46], ["M9", 158.58, 32.46], ["M9", 158.58, 26.46], ["M9", 148.58, 38.46],
  ["M9", 148.58, 32.46], ["M9", 148.58, 26.46], ["M9", 208.58, 38.46], ["M9", 208.58, 32.46],
  ["M9", 208.58, 26.46], ["M9", 198.58, 38.46], ["M9", 198.58, 32.46], ["M9", 198.58, 26.46],
  ["M9", 258.58, 38.46], ["M9", 258.58, 32.46], ["M9", 258.58, 26.46], ["M9", 248.58, 38.46],
  ["M9", 248.58, 32.46], ["M9", 248.58, 26.46], ["M9", 308.58, 38.46], ["M9", 308.58, 32.46],
  ["M9", 308.58, 26.46], ["M9", 298.58, 38.46], ["M9", 298.58, 32.46], ["M9", 298.58, 26.46],
  ["M9", 358.58, 38.46], ["M9", 358.58, 32.46], ["M9", 358.58, 26.46], ["M9", 348.58, 38.46],
  ["M9", 348.58, 32.46], ["M9", 348.58, 26.46], ["M9", 408.58, 38.46], ["M9", 408.58, 32.46],
  ["M9", 408.58, 26.46], ["M9", 398.58, 38.46], ["M9", 398.58, 32.46], ["M9", 398.58, 26.46],
  ["M9", 58.58, 86.46], ["M9", 58.58, 80.46], ["M9", 48.58, 86.46], ["M9", 48.58, 80.46],
  ["M9", 108.58, 86.46], ["M9", 108.58, 80.46], ["M9", 98.58, 86.46], ["M9", 98.58, 80.46],
  ["M9", 158.58, 86.46], ["M9", 158.58, 80.46], ["M9", 148.58, 86.46], ["M9", 148.58, 80.46],
  ["M9", 208.58, 86.46], ["M9", 208.58, 80.46], ["M9", 198.58, 86.46], ["M9", 198.58, 80.46],
  ["M9", 258.58, 86.46], ["M9", 258.58, 80.46], ["M9", 248.58, 86.46], ["M9", 248.58, 80.46],
  ["M9", 308.58, 86.46], ["M9", 308.58, 80.46], ["M9", 298.58, 86.46], ["M9", 298.58, 80.46],
  ["M9", 358.58, 86.46], ["M9", 358.58, 80.46], ["M9", 348.58, 86.46], ["M9", 348.58, 80.46],
  ["M9", 408.58, 86.46], ["M9", 408.58, 80.46], ["M9", 398.58, 86.46], ["M9", 398.58, 80.46],
  ["M9", 58.58, 140.46], ["M9", 58.58, 134.46], ["M9", 58.58, 128.46], ["M9", 48.58, 140.46],
  ["M9", 48.58, 134.46], ["M9", 48.58, 128.46], ["M9", 108.58, 140.46], ["M9", 108.58, 134.46],
  ["M9", 108.58, 128.46], ["M9", 98.58, 140.46], ["M9", 98.58, 134.46], ["M9", 98.58, 128.46],
  ["M9", 158.58, 140.46], ["M9", 158.58, 134.46], ["M9", 158.58, 128.46], ["M9", 148.58, 140.46],
  ["M9", 148.58, 134.46], ["M9", 148.58, 128.46], ["M9", 208.58, 140.46], ["M9", 208.58, 134.46],
  ["M9", 208.58, 128.46], ["M9", 198.58, 140.46], ["M9", 198.58, 134.46], ["M9", 198.58, 128.46],
  ["M9", 258.58, 140.46], ["M9", 258.58, 134.46], ["M9", 258.58, 128.46], ["M9", 248.58, 140.46],
  ["M9", 248.58, 134.46], ["M9", 248.58, 128.46], ["M9", 308.58, 140.46], ["M9", 308.58, 134.46],
  ["M9", 308.58, 128.46], ["M9", 298.58, 140.46], ["M9", 298.58, 134.46], ["M9", 298.58, 128.46],
  ["M9", 358.58, 140.46], ["M9", 358.58, 134.46], ["M9", 358.58, 128.46], ["M9", 348.58, 140.46],
  ["M9", 348.58, 134.46], ["M9", 348.58, 128.46], ["M9", 408.58, 140.46], ["M9", 408.58, 134.46],
  ["M9", 408.58, 128.46], ["M9", 398.58, 140.46], ["M9", 398.58, 134.46], ["M9", 398.58, 128.46],
  ["M9", 58.58, 188.46], ["M9", 58.58, 182.46], ["M9", 58.58, 176.46], ["M9", 48.58, 188.46],
  ["M9", 48.58, 182.46], ["M9", 48.58, 176.46], ["M9", 108.58, 188.46], ["M9", 108.58, 182.46],
  ["M9", 108.58, 176.46], ["M9", 98.58, 188.46], ["M9", 98.58, 182.46], ["M9", 98.58, 176.46],
  ["M9", 158.58, 188.46], ["M9", 158.58, 182.46], ["M9", 158.58, 176.46], ["M9", 148.58, 188.46],
  ["M9", 148.58, 182.46], ["M9", 148.58, 176.46], ["M9", 208.58, 188.46], ["M9", 208.58, 182.46],
  ["M9", 208.58, 176.46], ["M9", 198.58, 188.46], ["M9", 198.58, 182.46], ["M9", 198.58, 176.46],
  ["M9", 258.58, 188.46], ["M9", 258.58, 182.46], ["M9", 258.58, 176.46], ["M9", 248.58, 188.46],
  ["M9", 248.58, 182.46], ["M9", 248.58, 176.46], ["M9", 308.58, 188.46], ["M9", 308.58, 182.46],
  ["M9", 308.58, 176.46], ["M9", 298.58, 188.46], ["M9", 298.58, 182.46], ["M9", 298.58, 176.46],
  ["M9", 358.58, 188.46], ["M9", 358.58, 182.46], ["M9", 358.58, 176.46], ["M9", 348.58, 188.46],
  ["M9", 348.58, 182.46], ["M9", 348.58, 176.46], ["M9", 408.58, 188.46], ["M9", 408.58, 182.46],
  ["M9", 408.58, 176.46], ["M9", 398.58, 188.46], ["M9", 398.58, 182.46], ["M9", 398.58, 176.46],
  ["M9", 58.58, 236.46], ["M9", 58.58, 230.46], ["M9", 48.58, 236.46], ["M9", 48.58, 230.46],
  ["M9", 108.58, 236.46], ["M9", 108.58, 230.46], ["M9", 98.58, 236.46], ["M9", 98.58, 230.46],
  ["M9", 158.58, 236.46], ["M9", 158.58, 230.46], ["M9", 148.58, 236.46], ["M9", 148.58, 230.46],
  ["M9", 208.58, 236.46], ["M9", 208.58, 230.46], ["M9", 198.58, 236.46], ["M9", 198.58, 230.46],
  ["M9", 258.58, 236.46], ["M9", 258.58, 230.46], ["M9", 248.58, 236.46], ["M9", 248.58, 230.46],
  ["M9", 308.58, 236.46], ["M9", 308.58, 230.46], ["M9", 298.58, 236.46], ["M9", 298.58, 230.46],
  ["M9", 358.58, 236.46], ["M9", 358.58, 230.46], ["M9", 348.58, 236.46], ["M9", 348.58, 230.46],
  ["M9", 408.58, 236.46], ["M9", 408.58, 230.46], ["M9", 398.58, 236.46], ["M9", 398.58, 230.46],
]

[[goal]]
figure = "power_mw"
max = 378
