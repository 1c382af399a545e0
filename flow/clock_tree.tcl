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

# gates behind gates
# A gate on another gate's branch counts as a load of that branch.
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
set branch_gates {}
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getName] in $gated_nets} {
    puts "Clock gate [$gate getName] is behind another clock gate"
  } else {
    lappend branch_gates [$gate getName]
  }
}

# gated branches
# Each branch is one level of leaf buffers, so that its gate stands in for
# a buffer of the level above the leaves when the builder hangs it on the
# tree. A branch's loads are cut west to east into groups of at most
# $gate_leaf_loads, each behind a leaf buffer at its centre, and a gate
# with no more loads than that drives them itself.
foreach name $branch_gates {
  set gate [$block findInst $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $gate_leaf_loads} {
    continue
  }
  set groups [expr {([llength $loads] + $gate_leaf_loads - 1) / $gate_leaf_loads}]
  set loads [lsort -integer -index 1 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_leaf_buffer] clkbuf_leaf_[$gated_net getName]_$group]
    set leaf_net [odb::dbNet_create $block clknet_leaf_[$gated_net getName]_$group]
    $leaf_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      [lindex $member 0] connect $leaf_net
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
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

# clock cells apart
# Every cell that drives a clock net, buffers and gates, keeps
# $clock_cell_padding sites free on each side, so that no two of them share
# a short stretch of a row's rails.
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $clock_buffers && $master ne $sram_clock_buffer && ![string match ICG* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells [$inst getName]
      break
    }
  }
}
set_placement_padding -instances [get_cells $clock_cells] \
  -left $clock_cell_padding -right $clock_cell_padding
puts "Clock cells apart: [llength $clock_cells] buffers and gates keep $clock_cell_padding sites free on each side"
detailed_placement

# clock gate sizes
# The builder hangs each gate where its branch brings the gated registers
# level with the rest. Each gate then takes the size of its kind that
# brings its registers' mean arrival nearest the free registers' at the
# slow corner, of those sizes that meet the clock slew. Every gate is
# measured at once, one round for each size.
proc sta_pin {inst pin} {
  get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}
proc slowest_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}
set sized_gates [lmap name $branch_gates {expr {[dict exists $gate_registers $name] ? $name : [continue]}}]
if {[llength $sized_gates]} {
  set_propagated_clock [all_clocks]
  set size_offsets {}
  foreach master [lsort [lmap master [get_lib_cells */ICG*_ASAP7_75t_R] {get_name $master}]] {
    foreach name $sized_gates {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set mean [mean_arrival [dict get $gate_registers ""]]
    foreach name $sized_gates {
      set registers [dict get $gate_registers $name]
      if {[slowest_slew [concat $registers [sta_pin [$block findInst $name] GCLK]]] <= $clock_max_slew} {
        dict set size_offsets $name $master [expr {[mean_arrival $registers] - $mean}]
      }
    }
  }
  foreach name $sized_gates {
    if {![dict exists $size_offsets $name]} {
      puts "Clock gate $name: no size meets the clock slew"
      dict unset size_offsets $name
      continue
    }
    set master [lindex [lsort -real -stride 2 -index 1 [dict map {master offset} [dict get $size_offsets $name] {expr {abs($offset)}}]] 0]
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }

  # Sized together, the gates load the tree otherwise than in the rounds
  # above. Two more rounds measure each gate at its size and move it by
  # the difference that the rounds found between sizes, where that helps.
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival [dict get $gate_registers ""]]
    dict for {name offsets} $size_offsets {
      set gate [$block findInst $name]
      set current [[$gate getMaster] getName]
      set measured [expr {[mean_arrival [dict get $gate_registers $name]] - $mean}]
      set best $current
      set best_miss [expr {abs($measured)}]
      dict for {master offset} $offsets {
        set miss [expr {abs($measured + $offset - [dict get $offsets $current])}]
        if {$miss < $best_miss - 1.0} {
          set best $master
          set best_miss $miss
        }
      }
      $gate swapMaster [[ord::get_db] findMaster $best]
    }
  }

  # late gates
  # A gate whose registers stay later than the tolerance at every size
  # moves one level up the tree, behind a clock buffer of its own beside the
  # buffer that fed it, where one of the buffer kinds brings it nearer.
  estimate_parasitics -placement
  set mean [mean_arrival [dict get $gate_registers ""]]
  set late {}
  foreach name $sized_gates {
    set offset [expr {[mean_arrival [dict get $gate_registers $name]] - $mean}]
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$offset > $gate_tolerance && $driver ne "" && [[$driver getMaster] getName] in $clock_buffers} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_gate_[llength $late]]
      set feed [odb::dbNet_create $block clknet_gate_[llength $late]]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $feed
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      dict set late $name [list $net $buffer $offset {}]
    }
  }
  foreach master $clock_buffers {
    dict for {name entry} $late {
      lassign $entry net buffer
      $buffer swapMaster [[ord::get_db] findMaster $master]
      [[$block findInst $name] findITerm CLK] connect [[$buffer findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set mean [mean_arrival [dict get $gate_registers ""]]
    dict for {name entry} $late {
      lassign $entry net buffer best best_master
      set offset [expr {[mean_arrival [dict get $gate_registers $name]] - $mean}]
      if {abs($offset) < abs($best)} {
        dict set late $name [list $net $buffer $offset $master]
      }
    }
  }
  dict for {name entry} $late {
    lassign $entry net buffer best master
    if {$master eq ""} {
      [[$block findInst $name] findITerm CLK] connect $net
      odb::dbNet_destroy [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      puts "Clock gate $name: one level up behind $master"
    }
  }

  estimate_parasitics -placement
  set mean [mean_arrival [dict get $gate_registers ""]]
  foreach name $sized_gates {
    puts [format "Clock gate %s: %s, %d registers, %+.1f ps from the free registers' mean" $name \
      [[[$block findInst $name] getMaster] getName] [llength [dict get $gate_registers $name]] \
      [expr {[mean_arrival [dict get $gate_registers $name]] - $mean}]]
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

# lockup latches
# A scan lockup latch opens on the falling edge of its clock, and sign-off
# takes its arrival at that edge, which comes through the tree some 50 ps
# after the rising edge: on the leaf that it shares with the port's reset
# register, the three lockups of the top's chain 0 read 587 to 592 ps at
# SS against the registers' 491 to 521 ps, and set sign-off's clock skew
# (101 ps, R48). Each lockup moves from its leaf buffer to that buffer's
# input net, one buffer ahead, and a leaf buffer left without loads goes
# (R49b: 62.1 ps); balance_lockups (flow/branches.tcl) then moves each
# further where that brings its opening edge nearer the registers' mean.
# The latches pass scan data between shift phases only.
set lockup_masters [regsub {_R$} $lockup_latch {_*}]
set lockups [lmap inst [$block getInsts] {
  expr {[string match $lockup_masters [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $lockups {
  set iterm [$inst findITerm CLK]
  set leaf_net [$iterm getNet]
  set driver ""
  foreach candidate [$leaf_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
    continue
  }
  $iterm connect [[$driver findITerm A] getNet]
  puts "Lockup latch [$inst getName] ahead of [$driver getName]"
  if {[$leaf_net getITermCount] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
  }
}

source flow/branches.tcl
set_propagated_clock [all_clocks]

# tree balance
# The builder leaves its branches within its own skew bound, and the gates'
# sizes reach only so far: in R59 the free registers spanned 27.7 ps at SS,
# whole subtrees 13 ps either side of the mean, three receive deskew word
# gates stayed 17 to 23 ps early at their smallest sizes and the receive
# transcoder's pending words 14 to 16 ps late behind a buffer that the
# builder put after their gates, 41.1 ps in all. The balance takes one
# step at a time, each the one that most lowers the cost: the sum of the
# squares by which registers lie further than $tree_tolerance from the mean
# of all, at SS (latest rise) and at FF (earliest rise), so that hold at FF
# is not bought with skew at SS.
# Its candidates are the clock buffers and gates above the registers that
# lie furthest out, in $tree_balance_candidates leaves: a late one may take
# another kind or a clock buffer of its own fed from its parent's input
# (beside the parent), an early one another kind or a clock buffer of its
# own ahead of it. It stops when no step lowers the cost, or after
# $tree_balance_steps steps. Cells above a partition's clock pin or a
# lockup latch keep their place, as placed above. A step at a time, each
# judged on every register, the balance neither chases a mean that its
# steps move nor lets one step undo another.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::clock_buffers || [string match ICG* $master]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}
proc clock_input_iterm {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
proc clock_input {inst} {
  [clock_input_iterm $inst] getNet
}
proc clock_output_pin {inst} {
  sta_pin $inst [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}
set gate_kinds [lsort [lmap master [get_lib_cells */ICG*_ASAP7_75t_R] {get_name $master}]]

# the cells above a partition's clock pin or a lockup latch
proc held_clock_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::hard_blocks} {
      set iterm [$inst findITerm $::block_clock_pin]
    } elseif {[string match $::lockup_masters [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [clock_driver [$iterm getNet]]
    while {$driver ne ""} {
      dict set held [$driver getName] 1
      set driver [clock_driver [clock_input $driver]]
    }
  }
  return $held
}

# {cost outliers}: the cost of the registers' arrivals, and the registers
# beyond the tolerance, furthest first, each as {pin excess late}.
proc balance_cost {pins} {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set cost 0.0
  set outliers {}
  foreach pin $pins l $late e $early {
    set slow [expr {$l - $mean_late}]
    set fast [expr {$e - $mean_early}]
    set excess 0.0
    set sign 0
    foreach offset [list $slow $fast] {
      set beyond [expr {abs($offset) - $::tree_tolerance}]
      if {$beyond > 0} {
        set cost [expr {$cost + $beyond * $beyond}]
        if {$beyond > $excess} {
          set excess $beyond
          set sign [expr {$offset > 0}]
        }
      }
    }
    if {$excess > 0} {
      lappend outliers [list $pin $excess $sign]
    }
  }
  list $cost [lsort -real -decreasing -index 1 $outliers]
}

# A step: {how master kind}, how being kind (kind alone), ahead or split
# (a clock buffer of kind master ahead of the cell, or fed from its
# parent's input), kind the cell's own. Returns the buffer and net added.
proc apply_step {name step} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  lassign $step how master kind
  set input [clock_input $inst]
  $inst swapMaster [[ord::get_db] findMaster $kind]
  if {$how eq "kind"} {
    return {}
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_balance_$::balance_index]
  set feed [odb::dbNet_create $block clknet_balance_$::balance_index]
  incr ::balance_index
  $feed setSigType CLOCK
  if {$how eq "ahead"} {
    [$buffer findITerm A] connect $input
    $buffer setLocation {*}[$inst getLocation]
  } else {
    set parent [clock_driver $input]
    [$buffer findITerm A] connect [clock_input $parent]
    $buffer setLocation {*}[$parent getLocation]
  }
  [$buffer findITerm Y] connect $feed
  [clock_input_iterm $inst] connect $feed
  $buffer setPlacementStatus PLACED
  return [list $buffer $feed]
}
proc undo_step {name input kind added} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $kind]
  [clock_input_iterm $inst] connect $input
  if {[llength $added]} {
    lassign $added buffer feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
    incr ::balance_index -1
  }
}
# the steps that a cell may take towards the mean
proc balance_steps {inst late} {
  set kind [[$inst getMaster] getName]
  set kinds [expr {[string match ICG* $kind] ? $::gate_kinds : $::clock_buffers}]
  set steps [lmap other $kinds {expr {$other eq $kind ? [continue] : [list kind {} $other]}}]
  if {$late} {
    set parent [clock_driver [clock_input $inst]]
    if {$parent eq "" || [[$parent getMaster] getName] ni $::clock_buffers} {
      return $steps
    }
    set how split
  } else {
    set how ahead
  }
  foreach master $::clock_buffers {
    lappend steps [list $how $master $kind]
  }
  return $steps
}

set balance_index 0
set balance_cells {}
set register_pins [register_clock_pins]
set held [held_clock_cells]
estimate_parasitics -placement
lassign [balance_cost $register_pins] cost outliers
puts [format "Tree balance: cost %.0f, %d registers out" $cost [llength $outliers]]
for {set step_count 0} {$step_count < $tree_balance_steps && [llength $outliers]} {incr step_count} {
  # candidates: the cells above the outermost registers of a few leaves
  set candidates {}
  set leaves {}
  foreach outlier $outliers {
    lassign $outlier pin excess late
    set driver [clock_driver [[$block findITerm [get_full_name $pin]] getNet]]
    if {$driver eq "" || [dict exists $leaves [$driver getName]]} {
      continue
    }
    dict set leaves [$driver getName] 1
    while {$driver ne ""} {
      if {![dict exists $held [$driver getName]] && ![dict exists $candidates [$driver getName]]} {
        dict set candidates [$driver getName] $late
      }
      set driver [clock_driver [clock_input $driver]]
    }
    if {[dict size $leaves] >= $tree_balance_candidates} {
      break
    }
  }
  set best ""
  set best_cost [expr {$cost - 1.0}]
  dict for {name late} $candidates {
    set inst [$block findInst $name]
    set input [clock_input $inst]
    set kind [[$inst getMaster] getName]
    foreach step [balance_steps $inst $late] {
      set added [apply_step $name $step]
      estimate_parasitics -placement
      set inst [$block findInst $name]
      if {[slowest_slew [list [clock_output_pin $inst]]] <= $clock_max_slew} {
        set trial [lindex [balance_cost $register_pins] 0]
        if {$trial < $best_cost} {
          set best [list $name $step]
          set best_cost $trial
        }
      }
      undo_step $name $input $kind $added
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best name step
  set added [apply_step {*}$best]
  if {[llength $added]} {
    lappend balance_cells [[lindex $added 0] getName]
  }
  estimate_parasitics -placement
  lassign [balance_cost $register_pins] cost outliers
  puts [format "Tree balance, step %d: %s %s, cost %.0f, %d registers out" $step_count $name $step $cost [llength $outliers]]
}
# a parent left without loads goes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_buffers} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getITermCount] == 1 && [$output getBTermCount] == 0} {
      puts "Tree balance: [$inst getName] left without loads, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}
if {[llength $balance_cells]} {
  set_placement_padding -instances [get_cells $balance_cells] \
    -left $clock_cell_padding -right $clock_cell_padding
}
estimate_parasitics -placement
set arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
puts [format "Tree balance: registers %.1f to %.1f ps at SS, %.1f ps apart" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# timing with the tree
set ::clock_tree_built 1
source flow/scenes.tcl

# registers on branches of their own, and lockup latches (flow/branches.tcl)
set gated_pins {}
dict for {name pins} $gate_registers {
  if {$name ne ""} {
    foreach pin $pins {
      dict set gated_pins [get_full_name $pin] 1
    }
  }
}
set branch_cells [concat [balance_branches $gated_pins func_slow placement] \
  [balance_lockups $lockups func_slow placement]]
if {[llength $branch_cells]} {
  set_placement_padding -instances [get_cells $branch_cells] \
    -left $clock_cell_padding -right $clock_cell_padding
}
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
