# Setup and hold repair of a stage, setup first aiming at $setup_target (ps)
# with $setup_options if set, then hold aiming at $repair_hold_margin; with
# $repair_setup 0 hold alone.
# A level that names hold cells lets the hold repair alone use them. Where
# the level's settings ask for it, the hold repair takes
# HOLD_REPAIR_TO_MARGIN_ARGS, and pads no end that meets the margin.
set hold_options {}
if {$hold_repair_to_margin} {
  if {![info exists ::env(HOLD_REPAIR_TO_MARGIN_ARGS)]} {
    error "repair_timing.tcl: the settings ask for HOLD_REPAIR_TO_MARGIN_ARGS, which the environment lacks"
  }
  set hold_options $::env(HOLD_REPAIR_TO_MARGIN_ARGS)
}

if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_target {*}[expr {[info exists setup_options] ? $setup_options : {}}]
}

if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $repair_hold_margin {*}$hold_options

# A delay cell that the hold repair puts ahead of a group of memory pins can
# break the slew limit once the wires are known (in R54 an HB1xp67 drove
# four write mask pins at 460 ps at SS). repair_design mends such drivers,
# and a second hold pass restores whatever hold the mend took.
repair_design
repair_timing -hold -setup_margin $setup_margin -hold_margin $repair_hold_margin {*}$hold_options
if {[llength $hold_cells]} {
  set_dont_use $hold_cells
}
