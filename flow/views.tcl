# Hand-off views of the routed partition: LEF, netlist and SDC, or with
# CORNER set, that corner's Liberty and SPEF in a session of its own
source flow/settings.tcl
set view_dir $build_dir/views
file mkdir $view_dir

if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
  source flow/libraries.tcl
  read_db $build_dir/14_finish.odb

  # The view's SDC has no driving cell, which would be counted into every
  # arc, and leaves scan_en free so that the shift arcs stay in the view.
  set ::clock_tree_built 1
  set partition_view 1
  read_sdc constraints/$level.func.sdc
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/${top}_$corners.spef
  read_spef $view_dir/${top}_$corners.spef

  # A register that the view's timing leaves unclocked would drop out of it.
  source flow/clocking.tcl
  set unclocked [unclocked_register_pins]
  if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins miss an edge of their clock, such as [get_full_name [lindex $unclocked 0]]"
  }
  puts "Clocks: all [llength [all_registers -clock_pins]] register clock pins clocked on both edges"

  write_timing_model -library_name ${top}_$corners $view_dir/${top}_$corners.lib
} else {
  source flow/views_lef.tcl
}
