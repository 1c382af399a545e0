# Shift-mode scan enable and unclocked registers, for every session that times the layout

# The shift SDCs hold scan_en at 1 by case analysis. OpenSTA passes no
# rising edge through an integrated clock gate whose SE or ENA is held at 1,
# so every register behind a gate would go unclocked in shift without a
# message. The flow's own timing frees scan_en again after reading a shift
# SDC (sign-off reads the SDC as it stands). KEEP_SCAN_ENABLE_CASE=1 keeps
# the case analysis, for the check that must then fail.
proc free_scan_enable {mode} {
  if {$mode ne "shift" || ([info exists ::env(KEEP_SCAN_ENABLE_CASE)] && $::env(KEEP_SCAN_ENABLE_CASE))} {
    return
  }
  unset_case_analysis [get_ports $::scan_enable_port]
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
