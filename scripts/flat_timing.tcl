# Flat timing of the macro with the partition's routed netlist in every copy (MODE, CORNER, TOP_NETLIST, TOP_SPEF, PORT_NETLIST, PORT_SPEF, SDC)
source scripts/flat_load.tcl
source flow/clocking.tcl

# clocked registers
set unclocked [unclocked_register_pins]
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins miss an edge of their clock, such as [get_full_name [lindex $unclocked 0]]"
} else {
  puts "clocks: all [llength [all_registers -clock_pins]] register clock pins clocked on both edges"
}

# setup and hold
set results {}
foreach {check side} {setup max hold min} {
  with_output_to_variable text {
    report_worst_slack -$side -digits 1
    report_tns -$side -digits 1
  }
  if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> worst] || ![regexp "tns $side (-?\[0-9.\]+)" $text -> tns]} {
    fail "$check result unparsed: [string trim $text]"
    continue
  }
  set line "$check WNS $worst ps, TNS $tns ps"
  puts $line
  if {$worst < 0} {
    fail $line
  } else {
    lappend results $line
  }
}

# partition boundaries
# The worst setup and hold path into and out of each copy, then the worst
# of each in full.
puts "\nworst paths across a partition boundary (ps)"
puts [format "%-18s %-6s %8s  %s" boundary check slack path]
set boundary_pins {}
foreach copy $copies {
  foreach {direction label} [list input "into $copy" output "out of $copy"] {
    set pins [get_pins -filter "direction == $direction" $copy/*]
    lappend boundary_pins {*}$pins
    foreach {check side} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $side -through $pins -format summary -group_path_count 1 -digits 1
      }
      if {![regexp -line {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $text -> from to slack]} {
        fail "$check path $label unparsed: [string trim $text]"
        continue
      }
      puts [format "%-18s %-6s %8.1f  %s -> %s" $label $check $slack $from $to]
    }
  }
}
foreach side {max min} {
  puts ""
  report_checks -path_delay $side -through $boundary_pins -format full_clock_expanded -digits 1
}

# worst paths of each group
foreach side {max min} {
  report_checks -path_delay $side -format full_clock_expanded -digits 1
}

if {$failures} {
  exit 1
}
foreach line $results {
  puts "PASS $mode $corner: $line"
}
