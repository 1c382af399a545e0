# Timing ECO on the extracted routed layout
source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
read_db $build_dir/12_detail_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/12_detail_route.spef
read_spef $build_dir/12_detail_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Global routing stays open, so that the repair's new and resized cells get
# routes; the extracted nets keep their parasitics until they change. Where
# the level's settings ask for it, setup is repaired first, aiming at
# $setup_target as at the tree and the global route.
global_route -start_incremental
set repair_setup $eco_repair_setup
# On a routed layout the setup repair changes only the cells of failing
# paths, so that few nets are routed again.
set setup_options {-few_cells}
set repair_hold_margin $eco_hold_margin
source flow/repair_timing.tcl

# placement of the new and resized cells
# Every other cell is locked, so that legalisation moves nothing that is
# already routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
# A net whose cells are new, resized or moved loses its detailed wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $changed] nets routed again"

global_route -end_incremental -congestion_report_file $build_dir/13_congestion.rpt
detailed_route -output_drc $build_dir/13_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

write_db $build_dir/13_eco.odb
write_def $build_dir/13_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/13_eco.spef
read_spef $build_dir/13_eco.spef
set stage 13_eco
source flow/stage_report.tcl
