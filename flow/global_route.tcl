# Global route, antenna check and timing repair on the routes
source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
read_db $build_dir/10_clock_tree.odb
source $platform/setRC.tcl
if {$estimate_by_rules} {
  if {![info exists ::env(ESTIMATES_BY_RULES)]} {
    error "global_route.tcl: the settings ask for ESTIMATES_BY_RULES, which the environment lacks"
  }
  source $::env(ESTIMATES_BY_RULES)
}
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# memory pin columns
# A memory's M4 pins stop 24 nm short of the ends of its supply stripes, so
# a V4 via right over a pin reaches past a stripe's end. M5 is closed over
# each memory's pin column, and its pins are met by short M4 stubs from M5
# tracks outside it. The finish stage takes these blockages away again.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$column eq ""} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  odb::dbObstruction_create $block $m5 {*}$column
}

# Naming the rounds turns off the router's early end, which had stopped the
# top's first route at 28 tracks of overflow while every round still gained.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/11_congestion.rpt -verbose

# The kit's LEF has no antenna rules, so this finds nothing unless that
# changes; a repair then runs before the timing repair below.
set antenna_nets [check_antennas -report_file $build_dir/11_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 20
  check_antennas -report_file $build_dir/11_antenna_after.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# registers on branches of their own and lockup latches, again on the routes
# Large clock nets read faster on the routes than on the placement's
# estimates, and a chain of single buffers does not (flow/branches.tcl).
source flow/branches.tcl
set gated_pins {}
set ::gate_of_net {}
foreach pin [register_clock_pins] {
  if {[clock_gate_ahead [$block findITerm [get_full_name $pin]]] ne ""} {
    dict set gated_pins [get_full_name $pin] 1
  }
}
set lockup_masters [regsub {_R$} $lockup_latch {_*}]
set lockups [lmap inst [$block getInsts] {
  expr {[string match $lockup_masters [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set branch_cells [concat [balance_branches $gated_pins func_slow global_routing] \
  [balance_lockups $lockups func_slow global_routing]]
if {[llength $branch_cells]} {
  set_placement_padding -instances [get_cells $branch_cells] \
    -left $clock_cell_padding -right $clock_cell_padding
}

repair_design
set repair_setup 1
set repair_hold_margin $hold_margin
source flow/repair_timing.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/11_congestion_final.rpt
check_placement -verbose

write_db $build_dir/11_global_route.odb
write_def $build_dir/11_global_route.def

estimate_parasitics -global_routing
set stage 11_global_route
source flow/stage_report.tcl
