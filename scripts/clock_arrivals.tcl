# Clock arrivals and hold buffers of the routed macro, flat (MODE, CORNER,
# and the inputs of flat_load.tcl). Writes to standard output:
# - the clock arrival at every register clock pin, by owner (the strip's
#   registers, each partition copy's registers, the memories): count,
#   earliest, latest, mean;
# - every chain of hold buffers (cells named hold<N> by the timing repair),
#   by owner and by the kind of its start and end, with the worst hold path
#   through its last buffer: slack and the skew on that path, the capture
#   clock's arrival less the launch clock's (a port counts at the mean
#   arrival of the strip's registers, from which the port budgets count).
# Arrivals are the latest rise at the pin at the loaded corner.
# With ARRIVALS_TSV set, every register's arrival goes to that file too, and
# with CHAINS_TSV every hold buffer's chain.
source scripts/flat_load.tcl

proc owner_of {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return strip
}
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# register arrivals
set arrivals {}
set register_kind {}
set unreached 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set owner [owner_of $name]
  set master [get_property $cell ref_name]
  set group [expr {$master in $sram_masters ? "$owner memories" : $owner}]
  set time [arrival $pin]
  if {$time eq ""} {
    incr unreached
    continue
  }
  dict lappend arrivals $group $time
  dict set register_kind [get_full_name $cell] $group
}
if {$unreached} {
  fail "$unreached register clock pins have no clock arrival"
}
if {[info exists ::env(ARRIVALS_TSV)]} {
  set out [open $::env(ARRIVALS_TSV) w]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    puts $out "[get_full_name $pin]\t[arrival $pin]"
  }
  close $out
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
puts "\nclock arrival at register clock pins, $mode $corner (ps)"
puts [format "%-22s %7s %8s %8s %8s" registers count earliest latest mean]
set strip_mean ""
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  puts [format "%-22s %7d %8.1f %8.1f %8.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  if {$group eq "strip"} {
    set strip_mean [mean $values]
  }
}
if {$strip_mean eq ""} {
  fail "the strip has no registers with a clock arrival"
  exit 1
}

# hold buffer chains
# A chain ends at a hold buffer that drives no other hold buffer.
proc is_hold {cell} {
  regexp {(^|/)hold[0-9]+$} [get_full_name $cell]
}
proc pin_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set owner [owner_of $name]
  if {[dict exists $::register_kind $name]} {
    set group [dict get $::register_kind $name]
    set where [expr {$owner eq "strip" ? "strip" : "partition"}]
    if {[string match "* memories" $group]} {
      return "$where memory"
    }
    set port_name [get_property $pin lib_pin_name]
    if {$port_name in {SI SE}} {
      return "$where scan"
    }
    return "$where register"
  }
  return "other [get_property $cell ref_name]"
}

set hold_cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[is_hold $cell]} {
    lappend hold_cells $cell
  }
}
set total_buffers [llength $hold_cells]
proc next_hold {cell} {
  set out_pin [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[is_hold $load_cell]} {
      return $load_cell
    }
  }
  return ""
}
# the clock arrival at the clock pin of a path's start or end register
proc clock_pin_arrival {pin} {
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  if {![llength $clock_pins]} {
    return ""
  }
  return [arrival [lindex $clock_pins 0]]
}
# each chain end: its group and its worst hold path
set ends {}
set no_path 0
foreach cell $hold_cells {
  if {[next_hold $cell] ne ""} {
    continue
  }
  set name [get_full_name $cell]
  set out_pin [get_pins -of_objects $cell -filter "direction == output"]
  set path [find_timing_paths -path_delay min -through $out_pin -group_path_count 1]
  if {![llength $path]} {
    incr no_path
    dict set ends $name [list [owner_of $name] "no hold path" "" ""]
    continue
  }
  set path [lindex $path 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set launch [expr {$start_kind eq "port" ? $strip_mean : [clock_pin_arrival $start]}]
  set capture [expr {$end_kind eq "port" ? $strip_mean : [clock_pin_arrival $end]}]
  set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]
  dict set ends $name [list [owner_of $name] "$start_kind -> $end_kind" [get_property $path slack] $skew]
}
# each buffer counts where its chain ends; with CHAINS_TSV set, each
# buffer's owner, group and chain end go to that file
if {[info exists ::env(CHAINS_TSV)]} {
  set chain_out [open $::env(CHAINS_TSV) w]
}
set buffers {}
foreach cell $hold_cells {
  set current $cell
  set steps 0
  while {[set next [next_hold $current]] ne "" && $steps < 1000} {
    set current $next
    incr steps
  }
  dict incr buffers [lrange [dict get $ends [get_full_name $current]] 0 1]
  if {[info exists chain_out]} {
    puts $chain_out "[get_full_name $cell]\t[join [lrange [dict get $ends [get_full_name $current]] 0 1] \t]\t[get_full_name $current]"
  }
}
if {[info exists chain_out]} {
  close $chain_out
}
set chains {}
dict for {name row} $ends {
  lassign $row owner kind slack skew
  dict lappend chains [list $owner $kind] [list $slack $skew]
}

puts "\nhold buffers: $total_buffers in all"
puts [format "%-10s %-40s %7s %8s %10s %10s" owner "start -> end" chains buffers "mean skew" "min slack"]
set by_owner {}
foreach key [lsort [dict keys $chains]] {
  lassign $key owner kind
  set rows [dict get $chains $key]
  set skews {}
  set slacks {}
  foreach row $rows {
    lassign $row slack skew
    if {$skew ne ""} {
      lappend skews $skew
    }
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  set count [dict get $buffers $key]
  dict incr by_owner $owner $count
  puts [format "%-10s %-40s %7d %8d %10s %10s" $owner $kind [llength $rows] $count \
    [expr {[llength $skews] ? [format %.1f [mean $skews]] : "-"}] \
    [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]]
}
dict for {owner buffers} $by_owner {
  puts "$owner: $buffers hold buffers in chains"
}
# A chain whose paths the mode holds constant (case analysis) has no hold
# path in that mode; it is listed, not failed.
if {$no_path} {
  puts "$no_path hold buffer chains have no hold path through their last buffer in $mode mode"
}
if {[tcl::mathop::+ 0 {*}[dict values $by_owner]] != $total_buffers} {
  fail "chains count [tcl::mathop::+ 0 {*}[dict values $by_owner]] buffers of $total_buffers"
}
if {$failures} {
  exit 1
}
puts "tabled $mode $corner: clock arrivals and hold chains"
