# LEF, netlist and SDC of the routed partition
source flow/libraries.tcl
read_db $build_dir/14_finish.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
write_sdc $view_dir/$top.sdc
write_verilog -remove_cells $fill_cells $view_dir/$top.v

# The partition owns M1 to M5 over its whole outline, and M6 except the
# free tracks of the band, where the top routes. The band's own blockages
# give way to one blockage above it. These changes stay in this session.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set band_top [expr {round($m6_band_height * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $band_top [$die xMax] [$die yMax]
write_abstract_lef $view_dir/$top.lef
