# Shift-mode scan enable and unclocked registers, for every session that times the layout

# The shift SDCs hold the scan flops' SE pins at 1 and leave scan_en free,
# because OpenSTA passes no rising edge through a clock gate whose SE is
# held at 1. HOLD_SCAN_ENABLE_PORT=1 holds scan_en itself at 1 as well, for
# the clock check that must then fail.
proc hold_scan_enable_port {mode} {
  if {$mode eq "shift" && [info exists ::env(HOLD_SCAN_ENABLE_PORT)] && $::env(HOLD_SCAN_ENABLE_PORT)} {
    set_case_analysis 1 [get_ports $::scan_enable_port]
  }
}

# Register clock pins that miss either edge of their clock. A gate that is
# held open by a constant still passes the fall, so the pin keeps its clock
# for check_setup -no_clock, and only its missing rise arrival shows it.
proc unclocked_register_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# The clock gate ahead of a register clock pin (a dbITerm), through buffers
# and inverters, or "" for a register on the clock itself.
proc clock_gate_ahead {iterm} {
  set net [$iterm getNet]
  set passed {}
  set gate ""
  while {$net ne "NULL"} {
    if {[dict exists $::gate_of_net [$net getName]]} {
      set gate [dict get $::gate_of_net [$net getName]]
      break
    }
    lappend passed [$net getName]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach name $passed {
    dict set ::gate_of_net $name $gate
  }
  return $gate
}
set gate_of_net {}

# {pin {arrival gate}} of the edge-triggered registers in a scene: the
# arrival of the active clock edge midway between early and late, as
# sign-off takes it, and the clock gate ahead of the pin. Memories and
# clock gates are no registers here.
proc register_arrivals {scene} {
  set block [ord::get_db_block]
  set ::gate_of_net {}
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[regexp {^S?DFFL} [[[$iterm getInst] getMaster] getName]]} {
      set pattern {\(\S+ v\) r \S+ f ([-0-9.]+):([-0-9.]+)}
    } else {
      set pattern {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)}
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp $pattern $text -> early late]} {
      dict set found [get_full_name $pin] [list [expr {($early + $late) / 2}] [clock_gate_ahead $iterm]]
    }
  }
  return $found
}

# Hold at the input ports and behind the partitions. Where a level sets
# $input_hold_extra, the clock pins of the registers that the data inputs
# reach carry that much more hold uncertainty than the SDC's own in the
# flow's timing, and where it sets $partition_hold_extra, so do those of
# the registers that the partitions' outputs reach, so that the hold
# repair keeps more in hand there than elsewhere. Partitions are left out
# here, since their clock pin times every input pin. The input ports that
# reach a partition take the same extra in function mode as an earlier
# minimum input delay instead: R58's flow left them at +15.2 ps and
# sign-off read +7.2 ps, where the partition's clock pin came 10.5 ps later
# on sign-off's extraction. Sign-off reads the SDC as it stands.
proc hold_extra_pins {sources extra pins} {
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set name [get_full_name $clock_pin]
      if {![dict exists $pins $name] || [lindex [dict get $pins $name] 0] < $extra} {
        dict set pins $name [list $extra $clock_pin]
      }
    }
  }
  return $pins
}
proc partition_input_hold {sdc inputs extra} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach {line minimum} [regexp -all -inline -line {^set_input_delay .* -min (\S+) } $text] {
    if {$minimum != 0} {
      error "partition_input_hold: $sdc gives an input a minimum delay of $minimum, where 0 is taken"
    }
  }
  set clock [lindex [regexp -inline -line {^create_clock -name (\S+)} $text] 1]
  set unheld [lmap {line name} [regexp -all -inline -line {^set_false_path -hold -from \[get_ports (\S+)\]} $text] {set name}]
  set ports {}
  foreach port $inputs {
    if {[get_full_name $port] in $unheld} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin direction] eq "input"
          && [get_property [get_cells -of_objects $pin] ref_name] in $::hard_blocks} {
        lappend ports $port
        break
      }
    }
  }
  if {![llength $ports]} {
    error "partition_input_hold: no input port reaches a partition"
  }
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] $ports
  puts "Hold, func: [llength $ports] input ports into the partitions take a minimum input delay of -$extra ps"
}

proc input_hold_uncertainty {mode} {
  set partition_extra [expr {[info exists ::partition_hold_extra] ? $::partition_hold_extra : 0}]
  if {$::input_hold_extra <= 0 && $partition_extra <= 0} {
    return
  }
  set sdc constraints/$::level.$mode.sdc
  set stream [open $sdc]
  set found [regexp -all -inline {set_clock_uncertainty -hold ([0-9.]+)} [read $stream]]
  close $stream
  if {[llength $found] != 2} {
    error "input_hold_uncertainty: $sdc must set one hold uncertainty, found [expr {[llength $found] / 2}]"
  }
  set base [lindex $found 1]
  set pins {}
  if {$::input_hold_extra > 0} {
    set skipped [concat $::scan_enable_port scan_mode]
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
      }
    }
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
    set pins [hold_extra_pins $inputs $::input_hold_extra $pins]
    if {$mode eq "func" && [llength $::hard_blocks]} {
      partition_input_hold $sdc $inputs $::input_hold_extra
    }
  }
  if {$partition_extra > 0} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $::hard_blocks} {
        lappend outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      }
    }
    set pins [hold_extra_pins $outputs $partition_extra $pins]
  }
  if {![dict size $pins]} {
    error "input_hold_uncertainty: no register behind the input ports or partitions in $mode"
  }
  set by_extra {}
  dict for {name entry} $pins {
    dict lappend by_extra [lindex $entry 0] [lindex $entry 1]
  }
  dict for {extra clock_pins} $by_extra {
    set_clock_uncertainty -hold [expr {$base + $extra}] $clock_pins
    puts "Hold, $mode: [llength $clock_pins] clock pins take [expr {$base + $extra}] ps of hold uncertainty"
  }
}
