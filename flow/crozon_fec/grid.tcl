# crozon_fec taps and power grid
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/4_macros.odb

# taps
# Rows shorter than 14 um beside a macro would get no tap and are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width 14

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $strap_pitch -offset $m6_strap_offset
# Only M9 runs to the die edge. A strap that reaches the edge becomes a pin
# there, and the supply pins must be the M9 straps under the bumps.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset $m9_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the spacing rule, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays fail the wire check on the GDS, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M6 straps, taken by the M7 straps above.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $hard_blocks
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# counter SRAMs
# Their supply pins run east-west on M4. With only the core's M5 straps, one
# pair in 5.4 um, the western memory's VSS read 13.3 mV, the top's worst
# drop (R19), against 7 mV at the cells beside it. Over the memories the M5
# straps come every $sram_m5_pitch um, as in the partition, which took that
# memory to 11.7 mV in a trial. The memories are mirrored, so their signal
# pins are on the east edge, and the offset keeps the last pair with a V4
# via 0.3 um from them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build_dir/5_grid.odb
write_def $build_dir/5_grid.def
