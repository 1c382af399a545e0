# Loads the macro flat for timing: the partition's routed netlist and SPEF in
# every copy, one mode and corner (MODE, CORNER, TOP_NETLIST, TOP_SPEF,
# PORT_NETLIST, PORT_SPEF, SDC). Sourced by flat_timing.tcl and
# clock_arrivals.tcl; it exits 1 on any load that fails.
set ::env(LEVEL) crozon_fec
source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0
proc fail {message} {
  puts "FAIL $::mode $::corner: $message"
  incr ::failures
}
proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Runs one step of loading the design and fails on its error or on any
# warning it prints. The fill and tap cells' missing Liberty (ORD-2011) is
# left to the check of unlinked cells.
proc load_step {name script} {
  set failed [catch {uplevel 1 [list with_output_to_variable step_output $script]} message]
  upvar 1 step_output output
  puts -nonewline $output
  foreach line [split $output \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line] && ![string match {*ORD-2011*} $line]} {
      fail "$name: $line"
    }
  }
  if {$failed} {
    if {![string match {*\[ERROR*} $output]} {
      fail "$name: $message"
    }
    exit 1
  }
}

# inputs
# PORT_SPEF may also list one file for each copy, in the order of their names.
set partition [lindex $hard_blocks 0]
set top_netlist [input TOP_NETLIST $build_dir/final.v]
set top_spef [input TOP_SPEF $build_dir/final.spef]
set port_netlist [input PORT_NETLIST build/$partition/final.v]
set port_spefs [input PORT_SPEF build/$partition/final.spef]
set sdc [input SDC constraints/$top.$mode.sdc]
foreach file [list $top_netlist $top_spef $port_netlist {*}$port_spefs $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$failures} {
  exit 1
}

# libraries
# The partition is linked from its netlist rather than its Liberty view, and
# brings its own memories.
set partition_settings [interp create]
lappend sram_masters {*}[$partition_settings eval "source flow/$partition/settings.tcl; set sram_masters"]
interp delete $partition_settings
set hard_blocks {}
set corners $corner
source flow/libraries.tcl

# Fill and tap cells have no Liberty and link from their LEF.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $lef_dir/$macro.lef
}

# netlists
read_verilog $port_netlist
read_verilog $top_netlist
load_step link {link_design -hier $top}

# The router names each copy's module after its instance (fec_port_u_port1)
# from the second copy on.
set copies {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in [list $partition ${partition}_$name]} {
    lappend copies $name
  }
}
if {![llength $copies]} {
  fail "no copy of $partition is linked from $port_netlist"
}

# unlinked cells
set physical_cells [concat $fill_cells $tap_cell]
set unlinked {}
set cells 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set master [get_property $cell ref_name]
  if {$master in $physical_cells} {
    continue
  }
  incr cells
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    dict lappend unlinked $master [get_full_name $cell]
  }
}
dict for {master names} $unlinked {
  fail "[llength $names] cells of $master have no $corner Liberty, such as [lindex $names 0]"
}
if {$failures} {
  exit 1
}
puts "$top flat: [llength $copies] copies of $partition ([join $copies {, }]), $cells cells without fill and taps"

# parasitics
if {[llength $port_spefs] == 1} {
  set port_spefs [lrepeat [llength $copies] $port_spefs]
}
if {[llength $port_spefs] != [llength $copies]} {
  fail "PORT_SPEF names [llength $port_spefs] files for [llength $copies] copies"
  exit 1
}
load_step "SPEF $top_spef" {read_spef $top_spef}
foreach copy $copies spef $port_spefs {
  load_step "SPEF $spef in $copy" {read_spef -path $copy $spef}
}

# annotation
# Every driver with a load must have parasitics. The extractor writes no
# net for a driver without loads (unused carry and memory outputs), and
# those are only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net] || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unloaded
    continue
  }
  set owner $top
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      set owner $copy
    }
  }
  dict lappend missing $owner $name
}
dict for {owner names} $missing {
  fail "[llength $names] nets of $owner have no parasitics, such as [lindex $names 0]"
}
if {$failures} {
  exit 1
}
puts "parasitics: every net with a load annotated, $unloaded drivers without loads have none"

# constraints
# Port budgets count from the registers' mean clock arrival once the tree
# is built. Flat, that mean takes in every copy's registers too.
set ::clock_tree_built 1
load_step "SDC $sdc" {read_sdc $sdc}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
  puts [format "clock %s: mean register arrival %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
if {$failures} {
  exit 1
}

