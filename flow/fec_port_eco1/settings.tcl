# The partition after ECO 1, built in build/fec_port_eco1 with the
# partition's own settings and constraints
set level fec_port
source flow/fec_port/settings.tcl
