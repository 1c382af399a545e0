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
  ["M9", 37.9, 13.62], ["M9", 37.9, 7.62], ["M9", 27.9, 13.62], ["M9", 27.9, 7.62],
  ["M9", 87.9, 13.62], ["M9", 87.9, 7.62], ["M9", 77.9, 13.62], ["M9", 77.9, 7.62],
  ["M9", 137.9, 13.62], ["M9", 137.9, 7.62], ["M9", 127.9, 13.62], ["M9", 127.9, 7.62],
  ["M9", 187.9, 13.62], ["M9", 187.9, 7.62], ["M9", 177.9, 13.62], ["M9", 177.9, 7.62],
  ["M9", 237.9, 13.62], ["M9", 237.9, 7.62], ["M9", 227.9, 13.62], ["M9", 227.9, 7.62],
  ["M9", 287.9, 13.62], ["M9", 287.9, 7.62], ["M9", 277.9, 13.62], ["M9", 277.9, 7.62],
  ["M9", 337.9, 13.62], ["M9", 337.9, 7.62], ["M9", 327.9, 13.62], ["M9", 327.9, 7.62],
  ["M9", 387.9, 13.62], ["M9", 387.9, 7.62], ["M9", 377.9, 13.62], ["M9", 377.9, 7.62],
  ["M9", 37.9, 67.62], ["M9", 37.9, 61.62], ["M9", 37.9, 55.62], ["M9", 27.9, 67.62],
  ["M9", 27.9, 61.62], ["M9", 27.9, 55.62], ["M9", 87.9, 67.62], ["M9", 87.9, 61.62],
  ["M9", 87.9, 55.62], ["M9", 77.9, 67.62], ["M9", 77.9, 61.62], ["M9", 77.9, 55.62],
  ["M9", 137.9, 67.62], ["M9", 137.9, 61.62], ["M9", 137.9, 55.62], ["M9", 127.9, 67.62],
  ["M9", 127.9, 61.62], ["M9", 127.9, 55.62], ["M9", 187.9, 67.62], ["M9", 187.9, 61.62],
  ["M9", 187.9, 55.62], ["M9", 177.9, 67.62], ["M9", 177.9, 61.62], ["M9", 177.9, 55.62],
  ["M9", 237.9, 67.62], ["M9", 237.9, 61.62], ["M9", 237.9, 55.62], ["M9", 227.9, 67.62],
  ["M9", 227.9, 61.62], ["M9", 227.9, 55.62], ["M9", 287.9, 67.62], ["M9", 287.9, 61.62],
  ["M9", 287.9, 55.62], ["M9", 277.9, 67.62], ["M9", 277.9, 61.62], ["M9", 277.9, 55.62],
  ["M9", 337.9, 67.62], ["M9", 337.9, 61.62], ["M9", 337.9, 55.62], ["M9", 327.9, 67.62],
  ["M9", 327.9, 61.62], ["M9", 327.9, 55.62], ["M9", 387.9, 67.62], ["M9", 387.9, 61.62],
  ["M9", 387.9, 55.62], ["M9", 377.9, 67.62], ["M9", 377.9, 61.62], ["M9", 377.9, 55.62],
  ["M9", 37.9, 115.62], ["M9", 37.9, 109.62], ["M9", 37.9, 103.62], ["M9", 27.9, 115.62],
  ["M9", 27.9, 109.62], ["M9", 27.9, 103.62], ["M9", 87.9, 115.62], ["M9", 87.9, 109.62],
  ["M9", 87.9, 103.62], ["M9", 77.9, 115.62], ["M9", 77.9, 109.62], ["M9", 77.9, 103.62],
  ["M9", 137.9, 115.62], ["M9", 137.9, 109.62], ["M9", 137.9, 103.62], ["M9", 127.9, 115.62],
  ["M9", 127.9, 109.62], ["M9", 127.9, 103.62], ["M9", 187.9, 115.62], ["M9", 187.9, 109.62],
  ["M9", 187.9, 103.62], ["M9", 177.9, 115.62], ["M9", 177.9, 109.62], ["M9", 177.9, 103.62],
  ["M9", 237.9, 115.62], ["M9", 237.9, 109.62], ["M9", 237.9, 103.62], ["M9", 227.9, 115.62],
  ["M9", 227.9, 109.62], ["M9", 227.9, 103.62], ["M9", 287.9, 115.62], ["M9", 287.9, 109.62],
  ["M9", 287.9, 103.62], ["M9", 277.9, 115.62], ["M9", 277.9, 109.62], ["M9", 277.9, 103.62],
  ["M9", 337.9, 115.62], ["M9", 337.9, 109.62], ["M9", 337.9, 103.62], ["M9", 327.9, 115.62],
  ["M9", 327.9, 109.62], ["M9", 327.9, 103.62], ["M9", 387.9, 115.62], ["M9", 387.9, 109.62],
  ["M9", 387.9, 103.62], ["M9", 377.9, 115.62], ["M9", 377.9, 109.62], ["M9", 377.9, 103.62],
  ["M9", 37.9, 163.62], ["M9", 37.9, 157.62], ["M9", 27.9, 163.62], ["M9", 27.9, 157.62],
  ["M9", 87.9, 163.62], ["M9", 87.9, 157.62], ["M9", 77.9, 163.62], ["M9", 77.9, 157.62],
  ["M9", 137.9, 163.62], ["M9", 137.9, 157.62], ["M9", 127.9, 163.62], ["M9", 127.9, 157.62],
  ["M9", 187.9, 163.62], ["M9", 187.9, 157.62], ["M9", 177.9, 163.62], ["M9", 177.9, 157.62],
  ["M9", 237.9, 163.62], ["M9", 237.9, 157.62], ["M9", 227.9, 163.62], ["M9", 227.9, 157.62],
  ["M9", 287.9, 163.62], ["M9", 287.9, 157.62], ["M9", 277.9, 163.62], ["M9", 277.9, 157.62],
  ["M9", 337.9, 163.62], ["M9", 337.9, 157.62], ["M9", 327.9, 163.62], ["M9", 327.9, 157.62],
  ["M9", 387.9, 163.62], ["M9", 387.9, 157.62], ["M9", 377.9, 163.62], ["M9", 377.9, 157.62],
  ["M9", 37.9, 217.62], ["M9", 37.9, 211.62], ["M9", 37.9, 205.62], ["M9", 27.9, 217.62],
  ["M9", 27.9, 211.62], ["M9", 27.9, 205.62], ["M9", 87.9, 217.62], ["M9", 87.9, 211.62],
  ["M9", 87.9, 205.62], ["M9", 77.9, 217.62], ["M9", 77.9, 211.62], ["M9", 77.9, 205.62],
  ["M9", 137.9, 217.62], ["M9", 137.9, 211.62], ["M9", 137.9, 205.62], ["M9", 127.9, 217.62],
  ["M9", 127.9, 211.62], ["M9", 127.9, 205.62], ["M9", 187.9, 217.62], ["M9", 187.9, 211.62],
  ["M9", 187.9, 205.62], ["M9", 177.9, 217.62], ["M9", 177.9, 211.62], ["M9", 177.9, 205.62],
  ["M9", 237.9, 217.62], ["M9", 237.9, 211.62], ["M9", 237.9, 205.62], ["M9", 227.9, 217.62],
  ["M9", 227.9, 211.62], ["M9", 227.9, 205.62], ["M9", 287.9, 217.62], ["M9", 287.9, 211.62],
  ["M9", 287.9, 205.62], ["M9", 277.9, 217.62], ["M9", 277.9, 211.62], ["M9", 277.9, 205.62],
  ["M9", 337.9, 217.62], ["M9", 337.9, 211.62], ["M9", 337.9, 205.62], ["M9", 327.9, 217.62],
  ["M9", 327.9, 211.62], ["M9", 327.9, 205.62], ["M9", 387.9, 217.62], ["M9", 387.9, 211.62],
  ["M9", 387.9, 205.62], ["M9", 377.9, 217.62], ["M9", 377.9, 211.62], ["M9", 377.9, 205.62],
]
sources.VSS = [
  ["M9", 62.9, 40.62], ["M9", 62.9, 34.62], ["M9", 62.9, 28.62], ["M9", 52.9, 40.62],
  ["M9", 52.9, 34.62], ["M9", 52.9, 28.62], ["M9", 112.9, 40.62], ["M9", 112.9, 34.62],
  ["M9", 112.9, 28.62], ["M9", 102.9, 40.62], ["M9", 102.9, 34.62], ["M9", 102.9, 28.62],
  ["M9", 162.9, 40.62], ["M9", 162.9, 34.62], ["M9", 162.9, 28.62], ["M9", 152.9, 40.62],
  ["M9", 152.9, 34.62], ["M9", 152.9, 28.62], ["M9", 212.9, 40.62], ["M9", 212.9, 34.62],
  ["M9", 212.9, 28.62], ["M9", 202.9, 40.62], ["M9", 202.9, 34.62], ["M9", 202.9, 28.62],
  ["M9", 262.9, 40.62], ["M9", 262.9, 34.62], ["M9", 262.9, 28.62], ["M9", 252.9, 40.62],
  ["M9", 252.9, 34.62], ["M9", 252.9, 28.62], ["M9", 312.9, 40.62], ["M9", 312.9, 34.62],
  ["M9", 312.9, 28.62], ["M9", 302.9, 40.62], ["M9", 302.9, 34.62], ["M9", 302.9, 28.62],
  ["M9", 362.9, 40.62], ["M9", 362.9, 34.62], ["M9", 362.9, 28.62], ["M9", 352.9, 40.62],
  ["M9", 352.9, 34.62], ["M9", 352.9, 28.62], ["M9", 412.9, 40.62], ["M9", 412.9, 34.62],
  ["M9", 412.9, 28.62], ["M9", 402.9, 40.62], ["M9", 402.9, 34.62], ["M9", 402.9, 28.62],
  ["M9", 62.9, 88.62], ["M9", 62.9, 82.62], ["M9", 52.9, 88.62], ["M9", 52.9, 82.62],
  ["M9", 112.9, 88.62], ["M9", 112.9, 82.62], ["M9", 102.9, 88.62], ["M9", 102.9, 82.62],
  ["M9", 162.9, 88.62], ["M9", 162.9, 82.62], ["M9", 152.9, 88.62], ["M9", 152.9, 82.62],
  ["M9", 212.9, 88.62], ["M9", 212.9, 82.62], ["M9", 202.9, 88.62], ["M9", 202.9, 82.62],
  ["M9", 262.9, 88.62], ["M9", 262.9, 82.62], ["M9", 252.9, 88.62], ["M9", 252.9, 82.62],
  ["M9", 312.9, 88.62], ["M9", 312.9, 82.62], ["M9", 302.9, 88.62], ["M9", 302.9, 82.62],
  ["M9", 362.9, 88.62], ["M9", 362.9, 82.62], ["M9", 352.9, 88.62], ["M9", 352.9, 82.62],
  ["M9", 412.9, 88.62], ["M9", 412.9, 82.62], ["M9", 402.9, 88.62], ["M9", 402.9, 82.62],
  ["M9", 62.9, 142.62], ["M9", 62.9, 136.62], ["M9", 62.9, 130.62], ["M9", 52.9, 142.62],
  ["M9", 52.9, 136.62], ["M9", 52.9, 130.62], ["M9", 112.9, 142.62], ["M9", 112.9, 136.62],
  ["M9", 112.9, 130.62], ["M9", 102.9, 142.62], ["M9", 102.9, 136.62], ["M9", 102.9, 130.62],
  ["M9", 162.9, 142.62], ["M9", 162.9, 136.62], ["M9", 162.9, 130.62], ["M9", 152.9, 142.62],
  ["M9", 152.9, 136.62], ["M9", 152.9, 130.62], ["M9", 212.9, 142.62], ["M9", 212.9, 136.62],
  ["M9", 212.9, 130.62], ["M9", 202.9, 142.62], ["M9", 202.9, 136.62], ["M9", 202.9, 130.62],
  ["M9", 262.9, 142.62], ["M9", 262.9, 136.62], ["M9", 262.9, 130.62], ["M9", 252.9, 142.62],
  ["M9", 252.9, 136.62], ["M9", 252.9, 130.62], ["M9", 312.9, 142.62], ["M9", 312.9, 136.62],
  ["M9", 312.9, 130.62], ["M9", 302.9, 142.62], ["M9", 302.9, 136.62], ["M9", 302.9, 130.62],
  ["M9", 362.9, 142.62], ["M9", 362.9, 136.62], ["M9", 362.9, 130.62], ["M9", 352.9, 142.62],
  ["M9", 352.9, 136.62], ["M9", 352.9, 130.62], ["M9", 412.9, 142.62], ["M9", 412.9, 136.62],
  ["M9", 412.9, 130.62], ["M9", 402.9, 142.62], ["M9", 402.9, 136.62], ["M9", 402.9, 130.62],
  ["M9", 62.9, 190.62], ["M9", 62.9, 184.62], ["M9", 62.9, 178.62], ["M9", 52.9, 190.62],
  ["M9", 52.9, 184.62], ["M9", 52.9, 178.62], ["M9", 112.9, 190.62], ["M9", 112.9, 184.62],
  ["M9", 112.9, 178.62], ["M9", 102.9, 190.62], ["M9", 102.9, 184.62], ["M9", 102.9, 178.62],
  ["M9", 162.9, 190.62], ["M9", 162.9, 184.62], ["M9", 162.9, 178.62], ["M9", 152.9, 190.62],
  ["M9", 152.9, 184.62], ["M9", 152.9, 178.62], ["M9", 212.9, 190.62], ["M9", 212.9, 184.62],
  ["M9", 212.9, 178.62], ["M9", 202.9, 190.62], ["M9", 202.9, 184.62], ["M9", 202.9, 178.62],
  ["M9", 262.9, 190.62], ["M9", 262.9, 184.62], ["M9", 262.9, 178.62], ["M9", 252.9, 190.62],
  ["M9", 252.9, 184.62], ["M9", 252.9, 178.62], ["M9", 312.9, 190.62], ["M9", 312.9, 184.62],
  ["M9", 312.9, 178.62], ["M9", 302.9, 190.62], ["M9", 302.9, 184.62], ["M9", 302.9, 178.62],
  ["M9", 362.9, 190.62], ["M9", 362.9, 184.62], ["M9", 362.9, 178.62], ["M9", 352.9, 190.62],
  ["M9", 352.9, 184.62], ["M9", 352.9, 178.62], ["M9", 412.9, 190.62], ["M9", 412.9, 184.62],
  ["M9", 412.9, 178.62], ["M9", 402.9, 190.62], ["M9", 402.9, 184.62], ["M9", 402.9, 178.62],
  ["M9", 62.9, 238.62], ["M9", 62.9, 232.62], ["M9", 52.9, 238.62], ["M9", 52.9, 232.62],
  ["M9", 112.9, 238.62], ["M9", 112.9, 232.62], ["M9", 102.9, 238.62], ["M9", 102.9, 232.62],
  ["M9", 162.9, 238.62], ["M9", 162.9, 232.62], ["M9", 152.9, 238.62], ["M9", 152.9, 232.62],
  ["M9", 212.9, 238.62], ["M9", 212.9, 232.62], ["M9", 202.9, 238.62], ["M9", 202.9, 232.62],
  ["M9", 262.9, 238.62], ["M9", 262.9, 232.62], ["M9", 252.9, 238.62], ["M9", 252.9, 232.62],
  ["M9", 312.9, 238.62], ["M9", 312.9, 232.62], ["M9", 302.9, 238.62], ["M9", 302.9, 232.62],
  ["M9", 362.9, 238.62], ["M9", 362.9, 232.62], ["M9", 352.9, 238.62], ["M9", 352.9, 232.62],
  ["M9", 412.9, 238.62], ["M9", 412.9, 232.62], ["M9", 402.9, 238.62], ["M9", 402.9, 232.62],
]

# Clock gating (doc/plan.rst, Power) takes release 1.2's 391.6 mW down by at
# least the 13.3 mW that brings the macro to 185 mW at the specification's
# memory figures.
[[goal]]
figure = "power_mw"
max = 378
