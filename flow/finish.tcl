# Fill, final database, DEF and netlist, and the routed timing
source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
read_db $build_dir/13_eco.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $routing_blockage_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $build_dir/14_finish.odb
write_def $build_dir/14_finish.def
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -remove_cells $fill_cells $build_dir/final_logic.v

# routed timing
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set stage 14_finish
source flow/stage_report.tcl
