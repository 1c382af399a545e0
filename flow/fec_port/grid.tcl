# fec_port taps, power grid and the M6 band
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/4_macros.odb

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $strap_pitch -offset $m6_strap_offset -extend_to_boundary
# The rows above the last M6 pair lie up to 4.6 um from it and read the
# partition's worst drop (0.47%, R13), so one more pair runs along the core's
# north edge.
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $strap_pitch -offset $m6_north_offset -number_of_straps 1 -extend_to_boundary
# The rows' east ends beside the receive memories, up to 3 um from the last
# regular M5 pair on 18 nm rails, read the worst drop of the own check,
# where the memories' clock buffers stand, so one more pair runs there. The
# rows end a halo west of the receive memories, and the offset counts from
# the core's west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rx_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters && ![string match $tx_sram_pattern [$inst getName]]} {
    lappend rx_west [[$inst getBBox] xMin]
  }
}
if {![llength $rx_west]} {
  error "no receive register file placed"
}
set m5_east_offset [expr {(double([tcl::mathfunc::min {*}$rx_west]) - [[$block getCoreArea] xMin]) / $dbu \
  - $macro_row_halo - $m5_east_inset}]
puts [format "extra M5 pair at %.3f um from the core's west edge" $m5_east_offset]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $strap_pitch -offset $m5_east_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Their supply pins run east-west on M4, 45 a rail. Each memory draws about
# 11 mA, which the core's M5 straps, one pair in 5.4 um, carried from its
# pins to the M6 straps with 0.63% of drop (R10). Over the memories the M5
# straps come every $sram_m5_pitch um, each with a via to every pin of its
# rail and to every M6 strap of its rail that crosses it.
# The grid reaches $sram_grid_halo um round each memory, inside the rows'
# halo, so that the core's straps still reach every row.
# A memory's M4 stripes end 24 nm short of its signal pins, so a V4 via on
# a stripe's end breaks the M4 spacing rule against the pins (M4.S.2, R17).
# Each column's straps are set so that the pair nearest the pin edge stays
# 0.3 um from it.
foreach {grid orientation offset} [list sram_west $tx_sram_orientation $sram_m5_offset_west \
    sram_east $rx_sram_orientation $sram_m5_offset_east] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $sram_masters -orient $orientation \
    -halo [lrepeat 4 $sram_grid_halo]
  add_pdn_stripe -grid $grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $sram_m5_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# M6 band
# Signals are kept off M6 in the band by blockages between the supply
# straps, so the top's wires can use the free tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set band_top [expr {round($m6_band_height * $dbu)}]
set die_right [[$block getDieArea] xMax]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m6 || [$wire yMin] >= $band_top} {
        continue
      }
      lappend straps [list [$wire yMin] [$wire yMax]]
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
set free_from 0
foreach strap [concat $straps [list [list $band_top $band_top]]] {
  lassign $strap strap_bottom strap_top
  if {$strap_bottom > $free_from} {
    odb::dbObstruction_create $block $m6 0 $free_from $die_right $strap_bottom
  }
  set free_from [expr {max($free_from, $strap_top)}]
}

write_db $build_dir/5_grid.odb
write_def $build_dir/5_grid.def
