# fec_port after ECO 1 (STATUS aligned masked by the lane locks): the
# release 1.1 partition with the change made on its routed database
include = "signoff/fec_port.limits.toml"
design = "designs/fec_port_eco1.json"

[files]
synth = "build/fec_port_eco1/synth.v"
def = "build/fec_port_eco1/final.def"
gds = "build/fec_port_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_port.shift.sdc"]

# Partition port budgets, derived from the top's in doc/plan.rst (Port budgets)
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The top's counter memory, needed only where the testbench runs the whole macro
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Clock, reset and scan enable in function mode, and every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The routed release 1.1 partition is the start. Fill comes out only where a
# new cell goes.
[frozen]
start = "build/fec_port/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the STATUS mask to the routed release 1.1 partition"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The check counts no fill, so the fill taken out where the new gates went
# (build/fec_port_eco1/eco1_changes.txt) needs no except entry.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 60
