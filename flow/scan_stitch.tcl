# Scan chains stitched by location
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/7_global_place.odb

set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]

# scan enable buffer
# scan_en switches in shift, so its port drives one buffer, as every
# switching port does, and the flops, gates and chain ends hang behind it.
# A level whose placement buffered its ports has that buffer already.
set port_loads [$scan_enable getITerms]
set first_load [[lindex $port_loads 0] getInst]
if {[llength $port_loads] == 1 && [string match BUF* [[$first_load getMaster] getName]]} {
  set scan_enable [[$first_load findITerm Y] getNet]
} else {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_enable_buffer]
  set buffered [odb::dbNet_create $block scan_enable_buffered]
  foreach iterm $port_loads {
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set scan_enable $buffered
  puts "Scan enable buffer on $scan_enable_port: [llength $port_loads] loads"
}

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count == 0} {
  error "no scan flops to stitch"
}

# shift clock of each flop
# A flop's clock is traced back through buffers, inverters, clock gates
# (CLK, since every gate is open in shift) and the shift input of a clock
# mux (an AO22's B1) to its port. Flops on a clock other
# than the level's own go to the head of chain 0, latest phase first, so
# that each crossing runs from a later phase to an earlier one.
proc shift_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      AO22* { set input B1 }
      ICG* { set input CLK }
      default { set input A }
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "no clock port behind [$inst getName]"
}
set clock_of {}
set clock_counts {}
foreach flop $flops {
  set clock [shift_clock [lindex $flop 0]]
  dict set clock_of [[lindex $flop 0] getName] $clock
  dict incr clock_counts $clock
}
set main_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $clock_counts] 0]
set foreign {}
set own {}
foreach flop $flops {
  set clock [dict get $clock_of [[lindex $flop 0] getName]]
  if {$clock eq $main_clock} {
    lappend own $flop
  } else {
    lappend foreign [list [lsearch -exact $scan_phase_order $clock] [lindex $flop 0]]
  }
}
set foreign [lmap entry [lsort -integer -decreasing -index 0 $foreign] {lindex $entry 1}]
set flops $own
foreach inst $foreign {
  puts "[$inst getName] shifts on [dict get $clock_of [$inst getName]], at the head of chain 0"
}
set longest [expr {($count + $scan_chains - 1) / $scan_chains}]
# Too many flops for the chains is left to the floorplan check to fail, so
# that the layout can still be looked at.
if {$longest > $scan_chain_limit} {
  puts "Warning: $count flops in $scan_chains chains make chains of $longest, over $scan_chain_limit"
}

# clock gate of each flop, "" for a flop on the clock itself
proc flop_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The flops of one half of a strip, in groups of one clock gate each (the
# free flops one group), the groups by their members' mean height, upwards
# or downwards, and each group's flops in the half's own order.
proc gate_groups {half upwards} {
  set groups {}
  foreach flop $half {
    dict lappend groups [flop_gate [lindex $flop 0]] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    set mean [expr {[tcl::mathop::+ 0 {*}[lmap flop $members {lindex $flop 2}]] / double([llength $members])}]
    lappend keyed [list $mean $gate $members]
  }
  set order [lsort -real -index 0 [expr {$upwards ? "-increasing" : "-decreasing"}] [lsort -index 1 $keyed]]
  set result {}
  foreach entry $order {
    foreach flop [lindex $entry 2] {
      lappend result [lindex $flop 0]
    }
  }
  return $result
}

# The core is cut west to east into one strip a chain, each with its share
# of flops (lengths differ by one at most). A chain starts at the south end
# of its strip, runs north through the strip's west half and comes back
# south through its east half, so both of its ports lie at the south edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set c 0} {$c < $scan_chains} {incr c} {
  set size [expr {$count / $scan_chains + ($c < $count % $scan_chains)}]
  if {$c == 0} {
    incr size -[llength $foreign]
  }
  set strip [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  # Within each half each clock gate's flops come together, and the free
  # flops together, so that a hop seldom leaves its branch of the tree. A
  # hop between two branches shares less of the clock path, and the first
  # gated layout took 1,305 hold buffer chains on shift hops against 437.
  # The groups follow one another by their mean height, north-going in the
  # west half and south-going in the east half, so that the chain still
  # ends near the south edge: ordered by gate name, chains ended on a gate's
  # flops far up the strip, and the top timed the partition's chain outputs
  # from there against its function budget for scan_out (+34.9 ps, R50).
  set north [gate_groups $north 1]
  set south [gate_groups $south 0]
  lappend chains [concat $north $south]
}
lset chains 0 [concat $foreign [lindex $chains 0]]

# A chain must not end on a net that already leaves through a port, nor on
# the first stage of a synchronizer; such a flop changes places with the
# nearest earlier one.
proc ends_badly {inst} {
  set net [[$inst findITerm QN] getNet]
  expr {[llength [$net getBTerms]] > 0 || [string match *stage1* [$inst getName]]}
}
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [ends_badly [lindex $chain $i]]} {incr i -1} {}
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $moved
  }
  set chain
}]

# wiring
# SDFH has QN only, so each chain inverts at every stage.
for {set c 0} {$c < $scan_chains} {incr c} {
  set chain [lindex $chains $c]
  set index [expr {$scan_chain_first_port + $c}]
  set scan_in [$block findNet "scan_in\[$index\]"]
  if {[info exists port_buffer] && $port_buffer ne ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_in_buffer_$index]
    set buffered [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm Y] connect $buffered
    lassign [[lindex $chain 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set scan_in $buffered
  }
  [[lindex $chain 0] findITerm SI] connect $scan_in
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
    set flop [lindex $chain $i]
    set before [[lindex $chain [expr {$i - 1}]] getName]
    if {[dict get $clock_of $before] ne [dict get $clock_of [$flop getName]]} {
      # A lockup latch on the capturing flop's clock, open while that clock
      # is low, holds the bit from the later phase until the capture edge.
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_${c}_$i]
      set latch_net [odb::dbNet_create $block scan_lockup_${c}_${i}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous $latch_net
      puts "Lockup latch scan_lockup_${c}_$i from $before to [$flop getName]"
    }
    [[lindex $chain $i] findITerm SI] connect $previous
  }
  set chain_end [[[lindex $chain end] findITerm QN] getNet]

  # The RTL ties scan_out low. The chain reaches the port through an AND
  # with scan_en, so that the port still reads 0 in function mode (through
  # reset too, where the last flop's QN is 1) and shifts with scan_en high.
  # A buffer drives the port, as at every other port.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $chain end] getLocation] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "Chain $c: [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"
}

set record [open $build_dir/scan_chains.txt w]
puts $record [lmap chain $chains {llength $chain}]
close $record

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
global_connect

write_db $build_dir/8_scan_stitch.odb
write_def $build_dir/8_scan_stitch.def
