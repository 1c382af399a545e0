# Static IR drop of a level at 1.25 times its power (LEVEL, MODE, LAYOUT, FEED_FILE, IR_DIR)
source flow/settings.tcl
set corners typical
source flow/libraries.tcl

set mode $::env(MODE)
set case [dict get {func workload shift shift} $mode]
set out_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$build_dir/ir"}]
file mkdir $out_dir
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
} elseif {[file exists $build_dir/13_eco.odb]} {
  set layout $build_dir/13_eco.odb
} else {
  set layout $build_dir/9_detail_place.odb
}
read_db $layout
read_sdc constraints/$level.$mode.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wire resistance
# The platform gives M8 and M9 none. They take M7's 0.401 ohm a square, as
# sign-off does, which is 0.01 kohm/um at their 0.04 um width.
source $platform/setRC.tcl
set m7 [$tech findLayer M7]
foreach layer {M8 M9} {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / [$block getDbUnitsPerMicron]}]
  set_layer_rc -layer $layer -resistance [expr {[$m7 getResistance] / $width / 1000}]
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$mode.spef
  read_spef $out_dir/$mode.spef
  set stage routed
} else {
  estimate_parasitics -placement
  set stage placed
}

# activity
# There is no VCD of the workload yet. Full traffic on every port is taken
# as an activity of 0.2 on every data net, and shift as 0.5 (half the flops
# toggling). Clock nets follow their clocks. Every figure is an estimate.
set activity [dict get {func 0.2 shift 0.5} $mode]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# power
# Memories draw the specification's figures, and each partition at the top
# the total of its own run in this mode. Everything is scaled by 1.25.
set scale 1.25
set fixed_power [dict create \
  fakeregfile_128x64 [dict get {func 1.8e-3 shift 0.1e-3} $mode] \
  fakeram_256x64 [dict get {func 2.2e-3 shift 0.1e-3} $mode]]
foreach partition $hard_blocks {
  set power_file build/$partition/ir/power.$mode.txt
  if {![file exists $power_file]} {
    fail "$case: no power of $partition ($power_file); run its check first"
    exit 1
  }
  set stream [open $power_file]
  dict set fixed_power $partition [lindex [read $stream] 1]
  close $stream
}
report_power > $out_dir/report_power.$mode.txt
set powers [dict create]
set macro_total 0.0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[dict exists $fixed_power $master]} {
    set power [dict get $fixed_power $master]
    set macro_total [expr {$macro_total + $power}]
  } else {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
  dict set powers [get_full_name $inst] $power
}

# clock roots without a tree
# Until the tree is built, a clock net's whole switching power sits in its
# driver, where the tree will spread it over its leaves. A partition's clock
# pin shows the load of all its flops until the partition has its own tree
# (2.3 mW in each clock mux of the top). So a clock driver hands its power
# to the partitions that it clocks, or else, with more than 64 loads, to all
# its loads in equal parts.
set spread 0
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  set loads [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == input}]]
  set blocks {}
  foreach load $loads {
    if {[get_property $load ref_name] in $hard_blocks} {
      lappend blocks $load
    }
  }
  if {[llength $blocks]} {
    set loads $blocks
  } elseif {[llength $loads] <= 64} {
    continue
  }
  set driver [get_full_name [get_cells -of_objects $pin]]
  set share [expr {[dict get $powers $driver] / [llength $loads]}]
  dict set powers $driver 0.0
  foreach load $loads {
    set name [get_full_name $load]
    dict set powers $name [expr {[dict get $powers $name] + $share}]
  }
  incr spread
}
if {$spread} {
  puts "$spread clock drivers: their power is drawn at the partitions or loads that they clock"
}

set total 0.0
dict for {name power} $powers {
  set total [expr {$total + $power}]
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
}
set stream [open $out_dir/power.$mode.txt w]
puts $stream "total_w $total"
puts $stream "macros_w $macro_total"
close $stream
puts [format "%s %s estimate (%s, %s): %.2f mW, of which macros %.2f mW; analysed at %.2f times, %.2f mW" \
  $level $case $mode $stage [expr {$total * 1e3}] [expr {$macro_total * 1e3}] $scale [expr {$scale * $total * 1e3}]]

# sources
# The top is fed at the bump points (a square of the M9 straps' width each),
# and a partition over its own M6 supply pins, as sign-off feeds each level.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set sources {}
if {$level eq "crozon_fec"} {
  set feed_file [expr {[info exists ::env(FEED_FILE)] ? $::env(FEED_FILE) : "$build_dir/bumps.csv"}]
  set stream [open $feed_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] rail bump layer x y
    dict lappend sources $rail "$x,$y,$mesh_strap_width"
  }
  close $stream
  foreach rail {VDD VSS} {
    if {![dict exists $sources $rail]} {
      fail "$case $rail: no feed points in $feed_file"
      exit 1
    }
  }
}

# drop
set limit_file signoff/$level.limits.toml
set stream [open $limit_file]
regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $stream] -> limit
close $stream
set share [expr {$scale * $limit}]
set summary [open $out_dir/summary.$mode.txt w]
foreach rail {VDD VSS} rail_volts [list $supply 0] {
  set options [list -net $rail -voltage_file $out_dir/$rail.$mode.voltage.csv]
  if {[dict exists $sources $rail]} {
    set vsrc $out_dir/$rail.vsrc
    set stream [open $vsrc w]
    foreach source [dict get $sources $rail] {
      puts $stream "$source,$rail_volts"
    }
    close $stream
    lappend options -vsrc $vsrc
    set feed "[llength [dict get $sources $rail]] bump points"
  } else {
    set feed "its pins"
  }
  if {[catch {analyze_power_grid {*}$options} message]} {
    fail "$case $rail: the analysis did not run: $message"
    continue
  }
  set worst -1
  set stream [open $out_dir/$rail.$mode.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($volts - $rail_volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $stream
  if {$worst < 0} {
    fail "$case $rail: no instance voltages"
    continue
  }
  set percent [expr {100 * $worst / $supply}]
  set verdict [expr {$percent <= $share ? "PASS" : "FAIL"}]
  set line [format "%s %s %s: %.2f mV (%.3f%%) at %s, fed at %s; share %.2f%% (%.2f x %.1f%%)" \
    $verdict $case $rail [expr {$worst * 1e3}] $percent $where $feed $share $scale $limit]
  puts $line
  puts $summary $line
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
close $summary

puts [expr {$failures ? "IR CHECK FAILED: $failures" : "IR CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
