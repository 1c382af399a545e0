# ECO 1 on the routed release 1.1 partition. STATUS bit 3 is read from the
# aligned register masked by the four lanes' lock states, so that the port
# never reads aligned with a lane unlocked. We add the mask in free sites
# next to the read-data cone, route only the nets it touches, and leave every
# placed cell, the clock tree and the other wires as they are.
#
# Run with LEVEL=fec_port_eco1: the partition's settings and constraints,
# written to build/fec_port_eco1.
source flow/settings.tcl
set start_db build/fec_port/14_finish.odb
set corners {slow fast}
source flow/libraries.tcl
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $build_dir/eco1_changes.txt w]
proc note {text} {
  puts $::log $text
  puts $text
}
note "start $start_db"

# queries
# The database keeps a flattened register's brackets escaped.
proc find_register {prefix} {
  set prefix [string map {[ \\[ ] \\]} $prefix]
  set length [string length $prefix]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string equal -length $length $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO 1: [llength $found] registers match $prefix, expected one"
  }
  return [lindex $found 0]
}

# The flops keep the RTL's polarity and drive only QN.
proc inverted_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO 1: [$inst getName] has no connected QN"
  }
  return [$iterm getNet]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK clk} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set aligned_register [find_register {u_rx_lane_order.aligned$}]
set read_register [find_register {u_port_regs.rsp_data[3]$}]
set aligned_n [inverted_output $aligned_register]
note "aligned register [$aligned_register getName], QN net [$aligned_n getName]"
note "read-data register [$read_register getName]"

# Lane k is locked while its state is 2: state[1] high, state[0] low.
set state0_n {}
set state1_n {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bit {0 1} {
    set register [find_register "g_rx_lane\[$lane\].u_rx_am_lock.state\[$bit\]$"]
    set net [inverted_output $register]
    lappend state${bit}_n $net
    note "lane $lane lock state\[$bit\] register [$register getName], QN net [$net getName]"
  }
}

# read-data cone
# Every gate behind the register's D, back to the registers that feed it
set cone [dict create]
set queue [list [[$read_register findITerm D] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [signal_inputs $inst] {
      lappend queue [$input getNet]
    }
  }
}
note "read-data cone: [dict size $cone] gates"

# The aligned pins to move are those of the cone, and every path from them
# must end at this register alone, or the change would reach other logic.
proc exclusive {inst} {
  set output [signal_output $inst]
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} {
      continue
    }
    set load_inst [$load getInst]
    if {$load_inst eq $::read_register && [[$load getMTerm] getName] eq "D"} {
      continue
    }
    if {![dict exists $::cone [$load_inst getName]] || ![exclusive $load_inst]} {
      return 0
    }
  }
  return 1
}

set cone_pins {}
foreach iterm [$aligned_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [dict exists $cone [$inst getName]]} {
    if {![exclusive $inst]} {
      error "ECO 1: [$inst getName] in the read-data cone also feeds other logic"
    }
    lappend cone_pins $iterm
    note "aligned enters the cone at [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $cone_pins] == 0} {
  error "ECO 1: the aligned register does not feed the read-data cone"
}

# the mask
# status_n = ~(aligned & state1 of every lane & ~state0 of every lane), the
# polarity of the QN that it replaces
set eco_cells {
  u_eco1_aligned_lanes01  NOR3x1_ASAP7_75t_R
  u_eco1_lanes23          NOR2x1_ASAP7_75t_R
  u_eco1_state0_clear     AND4x1_ASAP7_75t_R
  u_eco1_status_aligned_n NAND3x1_ASAP7_75t_R
}
set eco_nets {
  eco1_aligned_lanes01 eco1_lanes23 eco1_state0_clear eco1_status_aligned_n
}

# Global routing follows every change from here on. The release's router
# was kept off M5 over the memories' pin columns and off M6 in the band that
# the top routes over by blockages that its finish took away. They are put
# back for the ECO's routing from the release's last routed DEF before the
# finish, and taken away again after.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set tech [ord::get_db_tech]
set blockage_def build/fec_port/13_eco.def
set stream [open $blockage_def]
set def_units 0
set blockages 0
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    if {$layer ni $routing_blockage_layers} {
      continue
    }
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {$value * $dbu / $def_units}]
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    incr blockages
  }
}
close $stream
if {$blockages == 0} {
  error "ECO 1: no routing blockages in $blockage_def"
}
note "routing blockages: $blockages from $blockage_def"
global_route -start_incremental

set changed_nets [dict create]
dict set changed_nets [$aligned_n getName] $aligned_n
foreach net [concat $state0_n $state1_n] {
  dict set changed_nets [$net getName] $net
}

foreach name $eco_nets {
  set net [odb::dbNet_create $block $name]
  set eco_net($name) $net
}
foreach {name master_name} $eco_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO 1: no master $master_name"
  }
  set eco_inst($name) [odb::dbInst_create $block $master $name]
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm connect $net
}
wire $eco_inst(u_eco1_aligned_lanes01) A $aligned_n
wire $eco_inst(u_eco1_aligned_lanes01) B [lindex $state1_n 0]
wire $eco_inst(u_eco1_aligned_lanes01) C [lindex $state1_n 1]
wire $eco_inst(u_eco1_aligned_lanes01) Y $eco_net(eco1_aligned_lanes01)
wire $eco_inst(u_eco1_lanes23) A [lindex $state1_n 2]
wire $eco_inst(u_eco1_lanes23) B [lindex $state1_n 3]
wire $eco_inst(u_eco1_lanes23) Y $eco_net(eco1_lanes23)
foreach pin {A B C D} net $state0_n {
  wire $eco_inst(u_eco1_state0_clear) $pin $net
}
wire $eco_inst(u_eco1_state0_clear) Y $eco_net(eco1_state0_clear)
wire $eco_inst(u_eco1_status_aligned_n) A $eco_net(eco1_aligned_lanes01)
wire $eco_inst(u_eco1_status_aligned_n) B $eco_net(eco1_lanes23)
wire $eco_inst(u_eco1_status_aligned_n) C $eco_net(eco1_state0_clear)
wire $eco_inst(u_eco1_status_aligned_n) Y $eco_net(eco1_status_aligned_n)
foreach iterm $cone_pins {
  $iterm disconnect
  $iterm connect $eco_net(eco1_status_aligned_n)
}
global_connect

# free sites
# Fill of the RVT cells' own implant, in rows of contiguous fill, indexed by
# row; a new cell takes a span that starts and ends on fill edges.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master_name] < 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The span of RVT fill nearest the point, as {y x fills}
proc nearest_span {width tx ty} {
  set best {}
  set best_distance inf
  dict for {y fills} $::fill_by_row {
    set row_distance [expr {abs($y - $ty)}]
    if {$row_distance >= $best_distance} {
      continue
    }
    set fills [lsort -integer -index 0 $fills]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x0
      set end $x0
      set span {}
      for {set next $first} {$next < $count && $end < $x0 + $width} {incr next} {
        lassign [lindex $fills $next] fx0 fx1 fill
        if {$fx0 != $end || ![string match *_R [[$fill getMaster] getName]]} {
          break
        }
        set end $fx1
        lappend span $fill
      }
      if {$end != $x0 + $width} {
        continue
      }
      set distance [expr {abs($x0 + $width / 2 - $tx) + $row_distance}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $y $x0 $span]
      }
    }
  }
  return $best
}

proc place_near {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set span [nearest_span $width $tx $ty]
  if {$span eq {}} {
    error "ECO 1: no free span for [$inst getName]"
  }
  lassign $span y x fills
  set removed {}
  foreach fill $fills {
    lappend removed [$fill getName]
    set box [$fill getBBox]
    set row_fills [dict get $::fill_by_row [$box yMin]]
    set index [lsearch -exact -index 2 $row_fills $fill]
    dict set ::fill_by_row [$box yMin] [lreplace $row_fills $index $index]
    odb::dbInst_destroy $fill
  }
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note [format "placed %s (%s) at %.3f %.3f um, fill taken out: %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [join $removed {, }]]
}

# The gate that drives the cone goes next to the cone's pin, and the three
# that feed it next to that gate.
set load [[lindex $cone_pins 0] getInst]
place_near $eco_inst(u_eco1_status_aligned_n) {*}[center $load]
foreach name {u_eco1_aligned_lanes01 u_eco1_lanes23 u_eco1_state0_clear} {
  place_near $eco_inst($name) {*}[center $eco_inst(u_eco1_status_aligned_n)]
}
check_placement -verbose

# routing
# The nets that gained or lost a pin lose their detailed wires; the new nets
# have none. The router then routes only wireless nets.
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets routed: [join [concat [dict keys $changed_nets] $eco_nets] {, }]"
close $log

global_route -end_incremental -congestion_report_file $build_dir/eco1_congestion.rpt
detailed_route -output_drc $build_dir/eco1_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $routing_blockage_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $build_dir/14_finish.odb
write_def $build_dir/14_finish.def
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -remove_cells $fill_cells $build_dir/final_logic.v

# timing of both modes at both corners, extracted
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set stage 14_finish
source flow/stage_report.tcl
report_checks -through [$eco_inst(u_eco1_status_aligned_n) getName]/Y -path_delay max -digits 1 > $build_dir/eco1_paths.rpt
report_checks -through [$eco_inst(u_eco1_status_aligned_n) getName]/Y -path_delay min -digits 1 >> $build_dir/eco1_paths.rpt
