# Holds a placed layout and the flow's settings to the floorplan and scan targets.
# LEVEL names the level, LAYOUT the .odb or .def. Exit 1 on any failure.
source flow/settings.tcl

set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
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
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# utilization
# Cells, taps and macros over the core, as the routed figure counts them.
# The top is mostly partitions, so there the figure is its own cells and
# taps over the core area that no macro covers, under a ceiling. A level
# that sets a utilization target holds a routed layout (one with signal
# wires) within its tolerance on both sides; a placed layout, before the
# tree and repair, only stays under the ceiling.
set used 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # filler cells only fill the gaps that the others leave
  if {[$master getName] in $fill_cells || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  }
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
if {$level eq "crozon_fec"} {
  set utilization [expr {100.0 * ($used - $macro_area) / ($core_area - $macro_area)}]
  set scope "of the core outside the macros"
} else {
  set utilization [expr {100.0 * $used / $core_area}]
  set scope "of the core"
}
if {$routed && [info exists utilization_target]} {
  set low [expr {$utilization_target - $utilization_tolerance}]
  set high [expr {$utilization_target + $utilization_tolerance}]
  result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% %s routed, held at %.1f%% to %.1f%%" $utilization $scope $low $high]
} else {
  result [expr {$utilization <= $utilization_limit}] utilization \
    [format "%.1f%% %s %s, limit %.1f%%" $utilization $scope [expr {$routed ? "routed" : "placed"}] $utilization_limit]
}

# outline
result [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}] outline \
  "[um [$die dx]] x [um [$die dy]] um, set [format %.3f $die_width] x [format %.3f $die_height]"

# macros
set turned {R90 R270 MXR90 MYR90}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set upright [expr {[$inst getOrient] ni $turned}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$inside && $on_grid && $upright && $fixed}] "macro $name" \
    "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), inside core $inside, on grid $on_grid, fixed $fixed"
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      result 0 "macro overlap" "[$first getName] and [$second getName]"
    }
  }
}

# pins
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set max_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {patterns region} $pin_regions {
  lassign $region edge from to
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set along [expr {$edge in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set along [expr {double($along) / $dbu}]
    set layer_ok 1
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
          set layer_ok 0
        }
      }
    }
    if {[pin_edge $bterm] ne $edge || $along < $from - 0.5 || $along > $to + 0.5 || !$layer_ok} {
      lappend misplaced "$name ([pin_edge $bterm] [format %.2f $along])"
    }
  }
  set label [expr {[llength $patterns] > 4 ? "[lrange $patterns 0 1] .. [lindex $patterns end] ([llength $patterns] names)" : $patterns}]
  result [expr {$count > 0 && [llength $misplaced] == 0}] "pins $label" \
    "$count on $edge $from-$to um[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}

# routing layers
# Signals stay at or below the level's top layer, and supply pins are on it.
set supply_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  if {$net eq "NULL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq [list $supply_pin_layer]}] "supply pins" \
  "on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], set $supply_pin_layer"
set wired_above {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_layer} {
      lappend wired_above [$net getName]
      break
    }
  }
}
result [expr {[llength $wired_above] == 0}] "routing layers" \
  "signals up to $max_routing_layer, [llength $wired_above] nets above it"

# register files of the partition
# Transmit memories stand at the west core edge mirrored, receive memories
# at the east edge in R0, so that every memory's pins face the core.
if {$level eq "fec_port"} {
  set site_width [expr {round(0.054 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[string match $tx_sram_pattern [$inst getName]]} {
      set ok [expr {[$box xMin] == [$core xMin] && [$inst getOrient] eq $tx_sram_orientation}]
      set side "west edge in $tx_sram_orientation"
    } else {
      set ok [expr {[$core xMax] - [$box xMax] < $site_width && [$inst getOrient] eq $rx_sram_orientation}]
      set side "east edge in $rx_sram_orientation"
    }
    result $ok "register file side [$inst getName]" "[$inst getOrient], [um [$box xMin]] to [um [$box xMax]] um, wanted $side"
  }
}

# M6 band of the partition
# A track is free for the top where a minimum M6 wire on it keeps its
# spacing to every supply strap, and it must lie under a signal blockage.
if {$level eq "fec_port"} {
  set m6 [$tech findLayer M6]
  set half_wire [expr {[$m6 getWidth] / 2}]
  set spacing [$m6 getSpacing]
  set band_top [expr {round($m6_band_height * $dbu)}]
  set track_grid [$block findTrackGrid $m6]
  set tracks [expr {$track_grid eq "NULL" ? {} : [$track_grid getGridY]}]
  set straps {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $m6} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set free 0
  set open 0
  foreach y $tracks {
    if {$y >= $band_top} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap bottom top
      if {$y + $half_wire + $spacing > $bottom && $y - $half_wire - $spacing < $top} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    incr free
    set covered 0
    foreach blockage $blockages {
      lassign $blockage x0 y0 x1 y1
      if {$x0 <= [$die xMin] && $x1 >= [$die xMax] && $y0 <= $y && $y1 >= $y} {
        set covered 1
      }
    }
    if {!$covered} {
      incr open
    }
  }
  set share [expr {[llength $tracks] ? double($free) / [llength $tracks] : 0.0}]
  result [expr {abs($share - 1.0 / 3) <= 0.01}] "M6 band share" \
    [format "%d of %d M6 tracks free in the band of %.2f um (%.1f%%, set a third)" $free [llength $tracks] $m6_band_height [expr {100 * $share}]]
  # The band's blockages steer the router and are taken away at the finish,
  # so a routed layout must instead have no signal wire on M6 in the band.
  if {$routed} {
    set intruders {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL"} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {![$shape isVia] && [$shape getTechLayer] eq $m6 && [$shape yMin] < $band_top} {
          lappend intruders [$net getName]
          break
        }
      }
    }
    result [expr {[llength $intruders] == 0}] "M6 band signals" \
      "[llength $intruders] signal nets on M6 in the band[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
  } else {
    result [expr {$open == 0}] "M6 band blockage" "$open free tracks without a signal blockage"
  }
  result [expr {[llength $straps] > 0}] "M6 band straps" "[llength $straps] M6 supply straps"
}

# top floorplan
# Partitions stand in one row in R0 in port order, with channels of the set
# width between them and at most that margin to the west, east and north
# edges. The counter SRAMs sit at the west end under partition 0, unturned
# and with their pins facing east, and the middle of the strip has no macro.
if {$level eq "crozon_fec"} {
  set partitions {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  }
  result [expr {[llength $partitions] == 4}] "partitions" "[llength $partitions] placed"
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set order {}
  # A partition's port is found from its pcs_tx_ready pin, through the
  # port buffer and any hold buffers after it.
  proc port_of {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
    return ""
  }
  foreach inst $partitions {
    set port_name [port_of [[$inst findITerm pcs_tx_ready] getNet]]
    regexp {\[([0-9]+)\]} $port_name -> index
    lappend order [expr {[info exists index] ? $index : -1}]
    unset -nocomplain index
    result [expr {[$inst getOrient] eq "R0"}] "partition [$inst getName] orientation" [$inst getOrient]
  }
  result [expr {$order eq {0 1 2 3}}] "partition order" "ports west to east: $order"
  set bottoms [lsort -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
  result [expr {[llength $bottoms] == 1}] "partition row" "bottom edges at [lmap y $bottoms {um $y}] um"
  set limit [expr {round($channel_width * $dbu)}]
  for {set p 1} {$p < [llength $partitions]} {incr p} {
    set gap [expr {[[[lindex $partitions $p] getBBox] xMin] - [[[lindex $partitions [expr {$p - 1}]] getBBox] xMax]}]
    result [expr {abs($gap - $limit) <= $dbu / 10}] "channel [expr {$p - 1}]-$p" "[um $gap] um, set [format %.3f $channel_width]"
  }
  if {[llength $partitions]} {
    set west [expr {[[[lindex $partitions 0] getBBox] xMin] - [$die xMin]}]
    set east [expr {[$die xMax] - [[[lindex $partitions end] getBBox] xMax]}]
    set north [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]}]
    foreach {side gap} [list west $west east $east north $north] {
      result [expr {$gap <= $limit}] "$side margin" "[um $gap] um, at most [format %.3f $channel_width]"
    }
    set first [[lindex $partitions 0] getBBox]
    set middle_from [expr {[$die xMin] + [$die dx] / 3}]
    set middle_to [expr {[$die xMin] + 2 * [$die dx] / 3}]
    foreach inst $srams {
      set box [$inst getBBox]
      set under [expr {[$box yMax] <= [$first yMin] && [$box xMax] <= [$first xMax]}]
      set east_facing [expr {[$inst getOrient] in {MY R180}}]
      result [expr {$under && $east_facing}] "SRAM [$inst getName]" \
        "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), under partition 0 $under, pins east $east_facing"
    }
    foreach inst $srams {
      set box [$inst getBBox]
      if {[$box xMax] > $middle_from && [$box xMin] < $middle_to} {
        result 0 "strip middle" "[$inst getName] lies in the middle third"
      }
    }
  }
}

# scan chains
# Each chain is traced from its scan_in port to scan_out, from QN to the
# next SI, through any buffers and inverters that repair put between.
proc next_stop {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
    # Chains pass buffers, the kit's delay cells (HB*, which the top's hold
    # repair uses), inverters, the scan_en gate in front of each scan_out
    # port, and lockup latches.
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "A" && [regexp {^(BUF|HB|INV|AND2)} [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {$pin eq "D" && [regexp {^DLL} [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Q] getNet]
      }
    }
  }
  return ""
}
set any_stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    set any_stitched 1
    break
  }
}
set chain_lengths {}
set stitched $any_stitched
for {set c 0} {$c < $scan_chains && $any_stitched} {incr c} {
  set index [expr {$scan_chain_first_port + $c}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    set stitched 0
    lappend chain_lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set stop ""
  while {$length <= 4 * $scan_chain_limit} {
    set stop [next_stop $net "scan_out\[$index\]"]
    if {$stop eq "" || $stop eq "port"} {
      break
    }
    incr length
    set net [[[$stop getInst] findITerm QN] getNet]
  }
  if {$stop ne "port"} {
    set stitched 0
  }
  lappend chain_lengths $length
}
if {!$any_stitched} {
  puts "NOTE scan chains: not stitched yet"
} elseif {!$stitched} {
  result 0 "scan chains" "broken, traced lengths [join $chain_lengths { }]"
} else {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  result [expr {[llength $chain_lengths] == $scan_chains}] "scan chain count" "[llength $chain_lengths], set $scan_chains"
  result [expr {$longest <= $scan_chain_limit}] "scan chain length" "longest $longest, limit $scan_chain_limit"
  # Balance is judged over the whole macro: this level's chains with those of
  # the partitions it holds, as their own stitch recorded them.
  set all_lengths $chain_lengths
  foreach hard_block $hard_blocks {
    set record build/$hard_block/scan_chains.txt
    if {![file exists $record]} {
      result 0 "scan balance" "no chain record of $hard_block"
      continue
    }
    set copies [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $hard_block]]
    set lengths [lindex [split [string trim [read [open $record]]] \n] end]
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend all_lengths {*}$lengths
    }
  }
  set longest [tcl::mathfunc::max {*}$all_lengths]
  set shortest [tcl::mathfunc::min {*}$all_lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  result [expr {$spread <= 5.0}] "scan balance" \
    [format "%d chains of %d to %d flops, %.1f%% apart, limit 5%%" [llength $all_lengths] $shortest $longest $spread]
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
