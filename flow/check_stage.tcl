# Constraint, clock and supply checks of a saved stage: every endpoint
# constrained, every register clocked, every name in the SDC found, every
# supply pin connected. LAYOUT may name the stage's DEF instead of its .odb.
# Exit 1 on a failure.
source flow/settings.tcl
source flow/libraries.tcl
source flow/clocking.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
if {[info exists ::env(LAYOUT)] && [file extension $::env(LAYOUT)] eq ".def"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach hard_block $hard_blocks {
    read_lef build/$hard_block/views/$hard_block.lef
  }
  read_def $::env(LAYOUT)
} else {
  read_db $build_dir/$stage.odb
}
set failures 0
set ::clock_tree_built [expr {[scan $stage %d] >= 10}]

# A query that finds nothing stops the SDC, so a constraint can't silently
# fall away.
namespace eval ::strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict::COMMAND {*}$args]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc constraints/$level.$mode.sdc} message]} {
  puts "FAIL sdc $mode: $message"
  incr failures
} else {
  puts "PASS sdc $mode: every query matched"
}

# unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
set report $build_dir/check_setup.$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set lines [split [string trim [read [open $report]]] \n]
if {[llength [lsearch -all -inline -not $lines {}]]} {
  puts "FAIL check_setup $mode: [llength $lines] lines in $report"
  puts [join [lrange $lines 0 9] \n]
  incr failures
} else {
  puts "PASS check_setup $mode: no unconstrained endpoint, unclocked register or loop"
}

# clocked registers
hold_scan_enable_port $mode
set unclocked [unclocked_register_pins]
set registers [llength [all_registers -clock_pins]]
if {[llength $unclocked]} {
  puts "FAIL clocks $mode: [llength $unclocked] of $registers register clock pins miss an edge of their clock, such as [lmap pin [lrange $unclocked 0 2] {get_full_name $pin}]"
  incr failures
} else {
  puts "PASS clocks $mode: all $registers register clock pins clocked on both edges"
}

# supply pins
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  puts "FAIL supply pins: [llength $open_pins] unconnected, such as [lrange $open_pins 0 4]"
  incr failures
} else {
  puts "PASS supply pins: all connected"
}
# Before detailed placement the cells are off their rows, so they are
# legalized in this session (nothing is saved) for the grid to reach them.
if {[scan $stage %d] < 9} {
  detailed_placement
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL grid $net: $message"
    incr failures
  } else {
    puts "PASS grid $net: connected"
  }
}

puts [expr {$failures ? "STAGE CHECK FAILED: $failures" : "STAGE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
