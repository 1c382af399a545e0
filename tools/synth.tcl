# Synthesis of one level: gatesyn tools/synth.tcl TOP SDC OUT_DIR BLACKBOXES SOURCES..
lassign $argv top sdc out_dir blackboxes
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries, slow corner
# RVT comes first: it sets the units and is the Vt of the flops and clock cells.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef

# cells kept out
# The kit's stock bars, the scan flops (swapped in after the floorplan) and
# clock gates (instantiated only), and the flops that have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# registers
# Every register of the RTL keeps its own flop and polarity, so that the
# sign-off RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# clock gates
# Each gate of the RTL keeps its own cell, also one whose enable is constant
# or equal to another gate's, which synthesis would otherwise drop or merge.
set rtl_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $rtl_gates]} {
  set_dont_touch $rtl_gates
}

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v

set netlist_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
set record [open $out_dir/clock_gates.txt w]
puts $record "rtl [llength $rtl_gates]"
puts $record "netlist [llength $netlist_gates]"
close $record
if {[llength $netlist_gates] != [llength $rtl_gates]} {
  error "[llength $rtl_gates] clock gates in the RTL, [llength $netlist_gates] in the netlist"
}
