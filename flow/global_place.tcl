# Global placement, timing driven
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/6_scan_swap.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers
# A level whose ports run straight to a partition's pins or into logic gets
# a buffer at each of them.
if {[info exists port_buffer] && $port_buffer ne ""} {
  buffer_ports -buffer_cell $port_buffer

  # Inputs under case analysis in the SDC are left out by buffer_ports, so
  # they get their buffers here. The clock's root buffer comes with the
  # tree, and unconnected scan inputs get theirs when the chains are stitched.
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $port_buffer]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in $unbuffered_ports || [$net getITermCount] == 0} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        set buffered 1
      }
    }
    if {$buffered} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_[$net getId]]
    set buffered_net [odb::dbNet_create $block port_buffered_[$net getId]]
    foreach iterm [$net getITerms] {
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    puts "Port buffer [$buffer getName] on [$port getName]"
  }
}
# The router's own placer options, such as its seed, come from the tool
# settings.
set placer_options [expr {[info exists ::env(GLOBAL_PLACEMENT_ARGS)] ? $::env(GLOBAL_PLACEMENT_ARGS) : {}}]
global_placement -timing_driven -routability_driven -density $place_density {*}$placer_options

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/7_global_place.odb
write_def $build_dir/7_global_place.def
