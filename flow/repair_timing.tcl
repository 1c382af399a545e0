# Setup and hold repair of a stage, with the hold repair aiming at
# $repair_hold_margin (ps); with $repair_setup 0 hold alone. A level that
# names hold cells has setup repaired first and lets the hold repair alone
# use those cells. Where the level's settings ask for it, the hold repair
# takes HOLD_REPAIR_TO_MARGIN_ARGS, and pads no end that meets the margin.
set hold_options {}
if {$hold_repair_to_margin} {
  if {![info exists ::env(HOLD_REPAIR_TO_MARGIN_ARGS)]} {
    error "repair_timing.tcl: the settings ask for HOLD_REPAIR_TO_MARGIN_ARGS, which the environment lacks"
  }
  set hold_options $::env(HOLD_REPAIR_TO_MARGIN_ARGS)
}
if {[llength $hold_cells]} {
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin
  }
  unset_dont_use $hold_cells
  repair_timing -hold -setup_margin $setup_margin -hold_margin $repair_hold_margin {*}$hold_options
  set_dont_use $hold_cells
} elseif {$repair_setup} {
  repair_timing -setup_margin $setup_margin -hold_margin $repair_hold_margin {*}$hold_options
} else {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $repair_hold_margin {*}$hold_options
}
