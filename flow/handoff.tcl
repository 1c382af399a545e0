# Hand-off views of the routed macro, one kind a session: VIEW=abstract (LEF
# and netlist), VIEW=constraints with MODE, or VIEW=timing with CORNER and
# MODE (func by default; shift writes the shift-mode model)
set ::env(LEVEL) crozon_fec
source flow/settings.tcl
set out_dir build/handoff
file mkdir $out_dir
set view $::env(VIEW)

if {$view eq "timing"} {
  set corners $::env(CORNER)
}
source flow/libraries.tcl
read_db $build_dir/14_finish.odb
set ::clock_tree_built 1

switch $view {
  timing {
    # The view's SDC has no driving cell, which would be counted into every
    # arc. The partitions are timed from their own views of this corner,
    # which hold their function and shift arcs. The function-mode session
    # writes the top's SPEF of the corner; the shift-mode model is timed on
    # the same extraction.
    set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
    set ::macro_view 1
    read_sdc constraints/$top.$mode.sdc
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    if {$mode eq "func"} {
      set spef $out_dir/${top}_$corners.spef
      set name ${top}_$corners
    } else {
      set spef [file tempfile spef_path $out_dir/${top}_${mode}_$corners.spef]
      close $spef
      set spef $spef_path
      set name ${top}_${mode}_$corners
    }
    write_spef $spef
    read_spef $spef
    if {$mode ne "func"} {
      file delete $spef
    }
    write_timing_model -library_name $name $out_dir/$name.lib
  }
  constraints {
    # written out, so that they need none of the procedures our SDC sources
    set mode $::env(MODE)
    read_sdc constraints/$top.$mode.sdc
    write_sdc $out_dir/$top.$mode.sdc
  }
  abstract {
    # netlist, with the partition's own netlist first so that the file stands alone
    set partition [lindex $hard_blocks 0]
    write_verilog -remove_cells $fill_cells $out_dir/$top.top.v
    set stream [open $out_dir/$top.v w]
    foreach file [list build/$partition/views/$partition.v $out_dir/$top.top.v] {
      set source [open $file]
      puts -nonewline $stream [read $source]
      close $source
    }
    close $stream
    file delete $out_dir/$top.top.v

    # The macro owns every layer over its whole outline. Its signal pins sit
    # on M5 at the north and south edges, its supply pins are the M9 straps.
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  }
  default {
    puts "unknown VIEW $view"
    exit 1
  }
}
