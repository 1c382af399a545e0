# Registers on clock branches of their own, for the clock tree and global
# route stages
# Behind each port's clock mux the builder pads a short branch to the
# tree's depth, one buffer a level, without counting the mux's own delay.
# Port 3's reset register, which heads a scan chain and so counts as a
# port register, came 56 ps after the mean arrival (R12) against the 47 ps
# allowed. From R13 to R59 a register more than half a buffer late lost
# buffers from its chain until it was not, on the placement's estimates;
# that left it up to 17 ps late there, and the routed tree's mean came
# 10 ps earlier than the estimate while the chain kept its delay, so that
# sign-off read it 30.4 ps after the mean in R60 against 18.6 ps allowed.
#
# balance_branches brings each register that is its chain's one load
# within $branch_tolerance of the mean arrival of all registers in the
# scene: a late one loses buffers from its chain, nearest first, while
# that brings it nearer, an early one gains a buffer ahead of it where
# that does, and then each buffer of its chain, nearest first, takes the
# kind of $clock_buffers that brings it nearest. Arrivals are midway
# between early and late, as sign-off takes them. Gated registers keep
# their branches, which the gates balance.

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

# The arrival of the rising clock edge at a register clock pin in a scene,
# midway between early and late, or "" where none comes.
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# The clock buffer that drives a net, or "" where another cell does.
proc chain_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
      if {[[$driver getMaster] getName] in $::clock_buffers} {
        return $driver
      }
      return ""
    }
  }
  return ""
}

# The buffers of a register's own chain, nearest first: each drives one
# load and no port. The chain is walked only while the register (or the
# chain buffer below) is its net's one load: a late register on a shared
# leaf net once took the root buffer of the whole strip tree with it.
proc chain_buffers {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getITermCount] == 2 && [$net getBTermCount] == 0} {
    set driver [chain_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc estimate_branches {how} {
  estimate_parasitics -$how
}

proc remove_chain_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $buffer} {
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Balances the branches of the registers not in gated_pins (a dict of pin
# names) in scene, with parasitics estimated by how (placement or
# global_routing). Returns the names of the buffers that it added.
proc balance_branches {gated_pins scene how} {
  set block [ord::get_db_block]
  set added {}
  estimate_branches $how
  set arrivals {}
  foreach pin [register_clock_pins] {
    set arrival [scene_arrival $pin $scene]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  dict for {name arrival} $arrivals {
    if {[dict exists $gated_pins $name] || abs($arrival - $mean) <= $::branch_tolerance} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set iterm [$block findITerm $name]
    set chain [chain_buffers $iterm]
    if {![llength $chain]} {
      continue
    }
    set before [expr {$arrival - $mean}]
    set offset $before
    set steps {}
    # late: buffers out, nearest first, while that brings it nearer
    while {$offset > $::branch_tolerance} {
      set chain [chain_buffers $iterm]
      set buffer ""
      foreach candidate $chain {
        # one whose input net is its chain's too, so that the register
        # stays its net's one load
        set input_net [[$candidate findITerm A] getNet]
        if {[$input_net getITermCount] == 2 && [$input_net getBTermCount] == 0} {
          set buffer $candidate
          break
        }
      }
      if {$buffer eq ""} {
        break
      }
      set delay [expr {[scene_arrival [get_pins [string map {[ \\[ ] \\]} [$buffer getName]]/Y] $scene] \
        - [scene_arrival [get_pins [string map {[ \\[ ] \\]} [$buffer getName]]/A] $scene]}]
      if {abs($offset - $delay) >= abs($offset)} {
        break
      }
      lappend steps "[$buffer getName] out"
      remove_chain_buffer $buffer
      estimate_branches $how
      set offset [expr {[scene_arrival $pin $scene] - $mean}]
    }
    # early: a buffer ahead of the register, where that brings it nearer
    if {$offset < -$::branch_tolerance} {
      set net [$iterm getNet]
      set name_index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_branch_*]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_buffers 0]] clkbuf_branch_$name_index]
      set feed [odb::dbNet_create $block clknet_branch_$name_index]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      $iterm connect $feed
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      estimate_branches $how
      set new_offset [expr {[scene_arrival $pin $scene] - $mean}]
      if {abs($new_offset) < abs($offset)} {
        set offset $new_offset
        lappend added [$buffer getName]
        lappend steps "[$buffer getName] in"
      } else {
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed
        estimate_branches $how
      }
    }
    # each buffer of the chain, nearest first, the kind that brings it nearest
    foreach buffer [chain_buffers $iterm] {
      if {abs($offset) <= 1.0} {
        break
      }
      set best [[$buffer getMaster] getName]
      set best_offset $offset
      foreach master $::clock_buffers {
        if {$master eq [[$buffer getMaster] getName]} {
          continue
        }
        set current [[$buffer getMaster] getName]
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_branches $how
        set trial [expr {[scene_arrival $pin $scene] - $mean}]
        if {abs($trial) < abs($best_offset) - 0.2} {
          set best $master
          set best_offset $trial
        }
        $buffer swapMaster [[ord::get_db] findMaster $current]
      }
      if {$best ne [[$buffer getMaster] getName]} {
        lappend steps "[$buffer getName] $best"
        $buffer swapMaster [[ord::get_db] findMaster $best]
        set offset $best_offset
      }
    }
    estimate_branches $how
    set offset [expr {[scene_arrival $pin $scene] - $mean}]
    puts [format "Branch %s: %+.1f ps from the mean in %s, now %+.1f ps (%s)" $name $before $scene $offset \
      [expr {[llength $steps] ? [join $steps ", "] : "no step helps"}]]
  }
  return $added
}

# The arrival of a latch's opening (falling) edge at its clock pin in a
# scene, as sign-off takes it: midway between early and late, less the
# edge's time at the clock's source. "" where none comes.
proc latch_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((\S+) v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    # the clock is looked up in the scene's mode
    set mode [sta::cmd_mode_name]
    set_mode [sta::scene_mode_name [sta::find_scene $scene]]
    set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    set_mode $mode
    return [expr {($early + $late) / 2 - $fall}]
  }
  return ""
}

# Scan lockup latches. Sign-off counts a lockup's opening edge among the
# clock pins whose spread it reads as the clock skew, and that edge comes
# through the tree some 50 ps after the rising one; from R49b the lockups
# stood one buffer ahead of their leaves (flow/clock_tree.tcl), which left
# three of the top's lockups up to 48 ps after the registers' mean at
# sign-off and a fourth 21 ps before it in R61 (69.7 ps of skew). balance_lockups moves
# each lockup further than $branch_tolerance from the mean arrival of the
# registers, a late one to the input net of the buffer that drives its
# net, an early one behind a clock buffer of its own, one step at a time
# while that brings it nearer. Returns the names of the buffers added.
proc balance_lockups {lockups scene how} {
  set block [ord::get_db_block]
  set added {}
  estimate_branches $how
  set arrivals {}
  foreach pin [register_clock_pins] {
    set arrival [scene_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach inst $lockups {
    set iterm [$inst findITerm CLK]
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    set arrival [latch_arrival $pin $scene]
    if {$arrival eq ""} {
      continue
    }
    set before [expr {$arrival - $mean}]
    set offset $before
    set steps {}
    # late: up to the input net of its net's driver, while that helps
    while {$offset > $::branch_tolerance} {
      set net [$iterm getNet]
      set driver [chain_driver $net]
      if {$driver eq ""} {
        break
      }
      $iterm connect [[$driver findITerm A] getNet]
      estimate_branches $how
      set trial [expr {[latch_arrival $pin $scene] - $mean}]
      if {abs($trial) >= abs($offset)} {
        $iterm connect $net
        estimate_branches $how
        break
      }
      lappend steps "ahead of [$driver getName]"
      set offset $trial
    }
    # early: behind a clock buffer of its own, of the kind that helps most
    if {$offset < -$::branch_tolerance} {
      set net [$iterm getNet]
      set index [llength [lsearch -all -glob [lmap other [$block getInsts] {$other getName}] clkbuf_lockup_*]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_buffers 0]] clkbuf_lockup_$index]
      set feed [odb::dbNet_create $block clknet_lockup_$index]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      $iterm connect $feed
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set best ""
      set best_offset $offset
      foreach master $::clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_branches $how
        set trial [expr {[latch_arrival $pin $scene] - $mean}]
        if {abs($trial) < abs($best_offset) - 1.0} {
          set best $master
          set best_offset $trial
        }
      }
      if {$best eq ""} {
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed
      } else {
        $buffer swapMaster [[ord::get_db] findMaster $best]
        lappend added [$buffer getName]
        lappend steps "behind [$buffer getName] ($best)"
        set offset $best_offset
      }
      estimate_branches $how
    }
    puts [format "Lockup %s: %+.1f ps from the registers' mean in %s, now %+.1f ps (%s)" [$inst getName] $before $scene $offset \
      [expr {[llength $steps] ? [join $steps ", "] : "no step helps"}]]
  }
  return $added
}
