# Timing and size of the stage in $stage, written to build/LEVEL/STAGE.rpt
set report $build_dir/$stage.rpt
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
}
set out [open $report w]
puts $out "stage $stage"
puts $out "cells $cells"
close $out

report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set out [open $report a]
  puts $out "scene $scene"
  close $out
  report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report

# clock arrivals
# Registers on port paths are those that sign-off holds near the mean
# arrival: the shift mode, with scan_en free, reaches them through their
# data and their scan inputs alike.
source flow/clocking.tcl
set_mode shift
set inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_full_name $port] eq $scan_enable_port ? [continue] : $port}
}]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs enabled]] {
  dict set port_registers [get_full_name $cell] 1
}
set out [open $report a]
puts $out "\nClock arrivals at register clock pins, function mode (ps, midway between early and late)"
puts $out [format "%-6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s" corner regs mean skew port_n port_off gated g_mean g_skew free f_mean]
foreach corner $corners {
  set all {}
  set gated {}
  set free {}
  set port_arrivals {}
  dict for {pin entry} [register_arrivals func_$corner] {
    lassign $entry arrival gate
    lappend all $arrival
    if {$gate eq ""} {
      lappend free $arrival
    } else {
      lappend gated $arrival
    }
    if {[dict exists $port_registers [file dirname $pin]]} {
      lappend port_arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set port_off [tcl::mathfunc::max 0 {*}[lmap arrival $port_arrivals {expr {abs($arrival - $mean)}}]]
  set spread {values {expr {[llength $values] ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : 0}}}
  set average {values {expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0}}}
  puts $out [format "%-6s %6d %6.1f %6.1f %6d %6.1f %6d %6.1f %6.1f %6d %6.1f" $corner [llength $all] $mean \
    [apply $spread $all] [llength $port_arrivals] $port_off [llength $gated] [apply $average $gated] \
    [apply $spread $gated] [llength $free] [apply $average $free]]
}

# Every register must take a clock in each scene that the stage's repair
# times; one that no clock edge reaches would drop out of it unseen.
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    incr registers
  }
}
puts $out "\nRegisters without a clock arrival, of $registers"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  if {[string match *_* $scene]} {
    puts $out [format "%-12s %6d" $scene [expr {$registers - [dict size [register_arrivals $scene]]}]]
  }
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
