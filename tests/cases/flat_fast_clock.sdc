# Function mode with 600 ps of setup uncertainty, leaving 341 ps of the 941 ps period
source constraints/crozon_fec.func.sdc
set_clock_uncertainty -setup 600 [get_clocks clk]
