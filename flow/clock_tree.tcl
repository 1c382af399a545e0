# Clock tree, then setup and hold repair of both modes at the slow and fast corners
source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/clocking.tcl
read_db $build_dir/9_detail_place.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# clock gates at their registers
# Each gate stands at the centre of the registers that it drives.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads} {
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] [expr {$sum_y / $loads - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  lappend gates $inst
}
if {[llength $gates]} {
  detailed_placement
}

# clock gate pins off
# The builder balances a gated branch against the free ones only coarsely.
# Each gate's CLK leaves the clock, its branch is built on its own, and the
# gate hangs on the register tree once that is built, at the point whose
# arrival with the branch's delay meets the registers' mean arrival. A gate
# behind another gate stays on that gate's branch.
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
set gate_roots {}
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] in $gated_nets} {
    puts "Clock gate [$gate getName] is behind another clock gate and stays on its branch"
    continue
  }
  dict set gate_roots [$gate getName] [$net getName]
  $iterm disconnect
}

# gated branches
# Each branch is built under a clock of its own on the gate's output, which
# goes again once the branch stands.
estimate_parasitics -placement
set branch_clocks {}
set branch_nets {}
dict for {name root} $gate_roots {
  set gate [$block findInst $name]
  set pin [get_pins [string map {[ \\[ ] \\]} $name]/GCLK]
  set clock branch_[llength $branch_clocks]
  create_clock -name $clock -period [get_property [lindex [all_clocks] 0] period] $pin
  lappend branch_clocks $clock
  lappend branch_nets [[[$gate findITerm GCLK] getNet] getName]
}
if {[llength $branch_nets]} {
  clock_tree_synthesis -clk_nets $branch_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none -no_gate_clones
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
proc mean_arrival {pins} {
  if {![llength $pins]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
}
set gate_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend gate_registers [clock_gate_ahead $iterm] $pin
  }
}
foreach clock $branch_clocks {
  delete_clock [get_clocks $clock]
}

# memory clock pins off
# The builder would give the memories a tree of their own that runs well
# ahead of the registers, so their pins leave the clock until it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && $net ne "NULL"} {
      lappend sram_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

estimate_parasitics -placement
# Gates in the tree are not copied: each clock mux stays one cell, so that
# the registers behind it keep one clock source for the scan and equivalence
# checks.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none -no_gate_clones

# memory clock pins back on
# Each memory gets a buffer of its own, fed from the tree $sram_clock_lead
# levels above the leaf buffer nearest to it, so it is clocked ahead of the
# registers around it and its 50 ps hold needs few delay cells. Its pins
# (25 fF each) would slow a whole branch if they hung on the tree itself.
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $clock_buffers} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
}
proc parent_buffer {inst} {
  foreach driver [[[$inst findITerm A] getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $::clock_buffers} {
      return [$driver getInst]
    }
  }
  return ""
}
proc clock_root {inst} {
  while {[set parent [parent_buffer $inst]] ne ""} {
    set inst $parent
  }
  return [[[$inst findITerm A] getNet] getName]
}
set leaf_roots {}
dict for {name inst} $leaves {
  dict set leaf_roots $name [clock_root $inst]
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_groups {}
foreach entry $sram_pins {
  lassign $entry iterm root
  dict lappend sram_groups [list [[$iterm getInst] getName] $root] $iterm
}
set index 0
dict for {key iterms} $sram_groups {
  lassign $key sram_name root
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name inst} $leaves {
    if {[dict get $leaf_roots $name] ne $root} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set source $best
  for {set step 1} {$step < $sram_clock_lead && $source ne ""} {incr step} {
    set parent [parent_buffer $source]
    if {$parent eq ""} {
      break
    }
    set source $parent
  }
  set feed [expr {$source eq "" ? [$block findNet $root] : [[$source findITerm A] getNet]}]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "Memory clock $sram_name: clkbuf_sram_$index on [$feed getName]"
  incr index
}
global_connect
detailed_placement

# clock gates on the register tree
# A gate may hang on the input net of any buffer from the leaves nearest to
# it up to the root, directly or through one clock buffer, and may take any
# size of its kind. Every gate is measured at once, one round for each size
# (at its first hang) and one for each hang (at the smallest size): its
# registers' mean arrival against the free registers' at the slow corner.
# Each gate then takes the hang and size whose sum comes nearest, and two
# more rounds measure each choice and try the next best where it missed.
proc sta_pin {inst pin} {
  get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}
proc arrival {pin} {
  get_property $pin arrival_max_rise
}
set gate_leaves 4
set gate_masters [lsort [lmap master [get_lib_cells */ICG*_ASAP7_75t_R] {get_name $master}]]
set candidates {}
dict for {name root} $gate_roots {
  if {![dict exists $gate_registers $name]} {
    [[$block findInst $name] findITerm CLK] connect [$block findNet $root]
    puts "Clock gate $name drives no register and goes back on $root"
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  set nearest {}
  dict for {leaf inst} $leaves {
    if {[dict get $leaf_roots $leaf] eq $root} {
      lassign [$inst getLocation] leaf_x leaf_y
      lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $inst]
    }
  }
  set nets {}
  foreach entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {$gate_leaves - 1}]] {
    set inst [lindex $entry 1]
    set depth 1
    while {$inst ne ""} {
      dict set nets [[[$inst findITerm A] getNet] getName] [list [sta_pin $inst A] $depth]
      set inst [parent_buffer $inst]
      incr depth
    }
  }
  dict set candidates $name $nets
}

# Each gate gets a buffer of its own, used only where it is chosen.
set gate_buffers {}
set index 0
dict for {name nets} $candidates {
  set gate [$block findInst $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_gate_$index]
  set net [odb::dbNet_create $block clknet_gate_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  dict set gate_buffers $name $buffer
  incr index
}
proc hang {name net buffer_master} {
  set gate [$::block findInst $name]
  set buffer [dict get $::gate_buffers $name]
  if {$buffer_master eq ""} {
    [$buffer findITerm A] disconnect
    [$gate findITerm CLK] connect [$::block findNet $net]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
    [$buffer findITerm A] connect [$::block findNet $net]
    [$gate findITerm CLK] connect [[$buffer findITerm Y] getNet]
  }
}
proc slowest_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}

if {[dict size $candidates]} {
  set_propagated_clock [all_clocks]
  proc gate_offset {name} {
    expr {[mean_arrival [dict get $::gate_registers $name]] - [mean_arrival [dict get $::gate_registers ""]]}
  }

  # sizes
  # Sizes that miss the clock slew are left out, unless no size meets it.
  dict for {name nets} $candidates {
    hang $name [lindex [dict keys $nets] 0] ""
  }
  set size_offsets {}
  set gate_slews {}
  foreach master $gate_masters {
    dict for {name nets} $candidates {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    dict for {name nets} $candidates {
      set gate [$block findInst $name]
      dict set gate_slews $name $master [slowest_slew [concat [dict get $gate_registers $name] [sta_pin $gate GCLK]]]
      dict set size_offsets $name $master [gate_offset $name]
    }
  }
  set first_master [lindex $gate_masters 0]
  dict for {name slews} $gate_slews {
    set fitting [dict filter $slews script {master slew} {expr {$slew <= $clock_max_slew}}]
    if {![dict size $fitting]} {
      set fitting [dict create {*}[lrange [lsort -real -stride 2 -index 1 $slews] 0 1]]
      puts "Clock gate $name: no size meets the clock slew, [dict keys $fitting] comes nearest"
    }
    set base [dict get $size_offsets $name $first_master]
    dict set size_offsets $name [dict map {master offset} [dict filter [dict get $size_offsets $name] script {master offset} {
      dict exists $fitting $master
    }] {expr {$offset - $base}}]
  }

  # hangs
  set gate_hangs {}
  dict for {name nets} $candidates {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $first_master]
    foreach net [dict keys $nets] {
      foreach buffer_master [concat {{}} $clock_buffers] {
        dict lappend gate_hangs $name [list $net $buffer_master]
      }
    }
  }
  set hang_offsets {}
  set hang_rounds [tcl::mathfunc::max {*}[lmap {name hangs} $gate_hangs {llength $hangs}]]
  for {set index 0} {$index < $hang_rounds} {incr index} {
    dict for {name hangs} $gate_hangs {
      if {$index < [llength $hangs]} {
        hang $name {*}[lindex $hangs $index]
      }
    }
    estimate_parasitics -placement
    dict for {name hangs} $gate_hangs {
      if {$index < [llength $hangs]} {
        dict set hang_offsets $name [lindex $hangs $index] [gate_offset $name]
      }
    }
  }

  # choices
  # A measured choice counts as measured; the others as the sum of their
  # hang's and size's offsets. A buffer costs 1 ps against no buffer.
  set measured {}
  set chosen {}
  for {set round 0} {$round < 3} {incr round} {
    dict for {name hangs} $hang_offsets {
      set best ""
      dict for {hang hang_offset} $hangs {
        dict for {master size_offset} [dict get $size_offsets $name] {
          set choice [list {*}$hang $master]
          set offset [expr {[dict exists $measured $name $choice] ? [dict get $measured $name $choice] : $hang_offset + $size_offset}]
          set miss [expr {abs($offset) + ([lindex $hang 1] ne "")}]
          if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $choice]
          }
        }
      }
      set choice [lindex $best 1]
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $choice 2]]
      hang $name {*}[lrange $choice 0 1]
      dict set chosen $name $choice
    }
    estimate_parasitics -placement
    set misses {}
    dict for {name choice} $chosen {
      dict set measured $name $choice [gate_offset $name]
      lappend misses [expr {abs([gate_offset $name])}]
    }
    puts [format "Clock gates, round %d: mean miss %.1f ps, worst %.1f ps" $round \
      [expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}] [tcl::mathfunc::max {*}$misses]]
  }

  # Each gate keeps its measured choice that came nearest.
  dict for {name choices} $measured {
    set choice [lindex [lsort -real -stride 2 -index 1 [dict map {choice offset} $choices {expr {abs($offset)}}]] 0]
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $choice 2]]
    hang $name {*}[lrange $choice 0 1]
    dict set chosen $name $choice
  }
  estimate_parasitics -placement
  dict for {name choice} $chosen {
    lassign $choice net buffer_master master
    if {$buffer_master eq ""} {
      odb::dbNet_destroy [[[dict get $gate_buffers $name] findITerm Y] getNet]
      odb::dbInst_destroy [dict get $gate_buffers $name]
    }
    puts [format "Clock gate %s: %s, %d registers, on %s (depth %d)%s, registers %+.1f ps from the free registers' mean" \
      $name $master [llength [dict get $gate_registers $name]] $net [lindex [dict get $candidates $name $net] 1] \
      [expr {$buffer_master eq "" ? "" : " through $buffer_master"}] [gate_offset $name]]
  }
  detailed_placement
}

# partition clock pins
# A partition's own tree is timed in its view with both levels' derates on
# its branch, which its input hold pays for. Each partition clock pin moves
# from its leaf buffer to that buffer's input net, one buffer ahead of the
# balanced tree, and a leaf buffer left without loads goes.
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $hard_blocks ? $inst : [continue]}
}]
foreach inst $partitions {
  set iterm [$inst findITerm $block_clock_pin]
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
    continue
  }
  set leaf_net [$iterm getNet]
  $iterm connect [[$driver findITerm A] getNet]
  puts "Partition clock [$inst getName]/$block_clock_pin ahead of [$driver getName]"
  if {[$leaf_net getITermCount] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
  }
}

# late branches
# Behind each port's clock mux the builder pads a short branch to the
# tree's depth without counting the mux's own delay. Port 3's reset
# register, which heads a scan chain and so counts as a port register, came
# 56 ps after the mean arrival (R12) against the 47 ps allowed. A register
# more than half a buffer late loses buffers from its own unbranched chain,
# nearest first, until it is not.
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc chain_buffer {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::clock_buffers} {
      return ""
    }
    set input_net [[$driver findITerm A] getNet]
    if {[$input_net getITermCount] == 2 && [$input_net getBTermCount] == 0} {
      return $driver
    }
    set net $input_net
  }
  return ""
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [register_clock_pins]
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [clock_arrival $pin]}]
}
set mean_arrival [expr {$total / [llength $register_pins]}]
set clock_branch_tolerance 17.0
# Gated registers keep their branches, which the gates' own balance set.
set gated_pins {}
dict for {name pins} $gate_registers {
  if {$name ne ""} {
    foreach pin $pins {
      dict set gated_pins [get_full_name $pin] 1
    }
  }
}
foreach pin $register_pins {
  if {[dict exists $gated_pins [get_full_name $pin]]} {
    continue
  }
  set iterm [$block findITerm [get_full_name $pin]]
  while {[clock_arrival $pin] - $mean_arrival > $clock_branch_tolerance} {
    set buffer [chain_buffer $iterm]
    if {$buffer eq ""} {
      break
    }
    puts "Late branch [get_full_name $pin]: [format %.1f [expr {[clock_arrival $pin] - $mean_arrival}]] ps after the mean, [$buffer getName] removed"
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
  }
}

# timing with the tree
set ::clock_tree_built 1
source flow/scenes.tcl
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
set repair_setup 1
set repair_hold_margin $hold_margin
source flow/repair_timing.tcl
detailed_placement
check_placement -verbose

write_db $build_dir/10_clock_tree.odb
write_def $build_dir/10_clock_tree.def

estimate_parasitics -placement
set stage 10_clock_tree
source flow/stage_report.tcl
