# crozon_fec settings
set top crozon_fec
set sram_masters {fakeram_256x64}
set hard_blocks {fec_port}

# partition outline, from its own settings
set partition_settings [interp create]
$partition_settings eval {source flow/fec_port/settings.tcl}
set partition_width [$partition_settings eval {set die_width}]
set partition_height [$partition_settings eval {set die_height}]
set partition_strap_offset [$partition_settings eval {expr {$core_margin + $m6_strap_offset}}]
set partition_pin_fractions [$partition_settings eval {set pin_fractions}]
set partition_chains [$partition_settings eval {set scan_chains}]
interp delete $partition_settings

# outline
# Four partitions in a row with 12 um channels and 8 um to the west and
# east edges: 2 x 8 + 4 x 100.98 + 3 x 12 = 455.92 um. Under them runs the
# logic strip. The counter SRAMs are 42 um high and may not be turned, so
# the strip is 46.44 um (one 1.08 um margin, the SRAM, a 2 um halo and
# 2.3 um of rows), and the north margin of 5.4 um holds the PCS and codec
# port buffers: 46.44 + 201.96 + 5.4 = 253.8 um.
set channel_width 12.0
set edge_margin 8.0
set strip_height 46.44
set north_margin 5.4
set core_margin 1.08
set die_width [expr {2 * $edge_margin + 4 * $partition_width + 3 * $channel_width}]
set die_height [expr {$strip_height + $partition_height + $north_margin}]

# The partitions' pins are on M5 (0.048 um pitch in x) and their free M6
# band must meet the top's M6 tracks (0.064 um in y), so each partition
# stands on those grids. That puts them 0.024 um above the strip and moves
# them by up to 0.024 um east or west.
set partition_x_grid 0.048
set partition_y [expr {ceil($strip_height / 0.192) * 0.192}]

# routing
set min_routing_layer M2
set max_routing_layer M7

# grid
# M6 straps repeat the partition's pitch and offset, so that in the
# partition's M6 band they lie on its own straps and leave the free tracks
# free. M7 straps cross everything and take the partitions' M6 straps.
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset [expr {fmod($partition_y + $partition_strap_offset - $core_margin, $strap_pitch)}]
set m7_strap_width 0.544
set m7_strap_spacing 0.448
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

# bumps and the M8/M9 mesh
# Each rail has a bump every 50 um both ways, VSS half a pitch off VDD in x
# and in y, and the array is centred on the die (8 x 5 bumps a rail on the
# 440.8 um outline). M9 straps repeat every 10 um a rail with the rails 5 um
# apart, so that two M9 straps of a pad's own rail run under each 16 um pad,
# 5 um either side of its centre. The bump array and the straps share one
# origin.
# On this outline the nearest VSS bump stands about 48 um east of the western
# counter memory (31 um on the old one), and with 1.6 um straps at 10 um
# sign-off read 17.7 mV (2.53%) there (R26). The drop builds up eastward, and
# M8 is the layer that runs east-west, so M8 straps are as wide as the layer
# allows (2.0 um) and closer (every 6 um a rail instead of 10, with the 1.0 um that
# wide M8 needs between them), and the M9 straps are 2.0 um wide too. A trial
# read 11.4 mV (1.63%) there.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(($die_width - $bump_pitch / 2 - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pitch / 2 - $bump_pad) / $bump_pitch) + 1}]
set bump_x [expr {($die_width - ($bump_columns - 0.5) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($bump_rows - 0.5) * $bump_pitch) / 2}]
set mesh_strap_width 2.0
set mesh_strap_pitch 10.0
set mesh_strap_spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}]
set m8_strap_width 2.0
set m8_strap_pitch 6.0
set m8_strap_spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}]
set m8_strap_offset [expr {fmod($bump_y - $core_margin, $m8_strap_pitch)}]
set m9_strap_offset [expr {fmod($bump_x - $core_margin, $mesh_strap_pitch)}]

# placement
# Most of the top's ports meet a partition's pins or logic with no cell
# between, so each port gets a buffer of its own.
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered_ports {clk}

# clock tree
set block_clock_pin clk

# timing repair (ps)
# Hold repair keeps 15 ps in hand at the tree and the global route, as much
# as the ECO on the extracted layout. Release 1.0 kept more because
# extraction read the partitions' input pins up to 15 ps worse than the
# global routes; with the estimates below, extraction reads them at most
# 2.7 ps worse (R33d). Sign-off reads up to 8 ps worse than the flow only
# at the input ports in function mode, whose hold counts from a register's
# early clock with no credit for the tree that it shares with the capturing
# register (R33d: cfg_in_valid +20.4 ps in the flow, +12.3 ps at sign-off).
# So the registers behind the input ports take 5 ps more hold uncertainty
# in the flow, at every stage, and keep the 20 ps of release 1.2: with 8 ps
# more, two hold buffers on cfg_out_ready ahead of its 54 loads left the
# top +46.0 ps of setup at sign-off (R48), under the 47 ps asked. Until
# release 1.3 the whole level kept 20 ps, and of the clock-gated top's
# 1,565 hold buffers at the tree, 520 scan hops and 69 data ends met 15 ps
# before repair (R47a); the top then took 1,275 in all (R47c).
set hold_margin 15
set input_hold_extra 5
# Sign-off read a partition's output into the lane crossbar's first stage
# at +8.8 ps of hold (R50), 6 ps under the ECO's 15, so the registers
# behind the partitions' outputs take 5 ps more hold uncertainty too.
set partition_hold_extra 5
# The ECO on the extracted layout keeps as much hold in hand as release 1.0
# signed off with (+11.8 ps at FF), and a little more.
set eco_hold_margin 15
# The hold repair at the global route may spend setup down to 10 ps, and
# on the input ports, whose hold and setup budgets both count from the mean
# clock arrival, it took setup from the configuration inputs'
# paths: sign-off read cfg_out_ready into the configuration decoder at
# +46.0 ps (R48, two BUFx2 on the input) and +36.3 ps (R49a, on the
# partition's new outline, an HB1xp67), under the 47 ps asked. So the ECO
# repairs setup first, on the extracted layout, then hold (R49b: +49.4 ps).
set eco_repair_setup 1
# Estimates from the global route on foretell extraction by the platform's
# rules.
# Without them the global routes read the strip's clock 32 ps late at the
# fast corner (63 ps at the slow one) against extraction and the
# partitions' pins 16 ps (32 ps) late, and the repair there gave release
# 1.0 4,249 hold buffers, most of them on paths from the partitions that
# extraction then read 50 ps and more over the margin. The tree is built on
# the estimates of release 1.0: built on the rules', it came out 20 ps
# earlier in the strip and cost 18 ps of setup in shift mode (R33b).
set estimate_by_rules 1
# The hold repair aims at the margin and no further: by default it also
# pads ends that already meet it (at the global route one end went from
# 19.3 to 65.1 ps, and 85 ends took 766 buffers; 82 with this setting).
set hold_repair_to_margin 1
# The kit's delay cells, barred with all fractional drives to ease
# congestion, serve the hold repair alone: an HB4xp67 delays about 35 ps at
# FF where a BUFx2 delays 13 ps, and the input ports' chains took three or
# four BUFx2 each.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# counter SRAMs
# Both stand at the west end of the strip, mirrored so that their pins face
# east, with a channel to reach the pins of the western one.
set sram_orientation MY
set sram_channel 8.0
set sram_m5_pitch 1.08
set sram_m5_offset 0.9

# pins, as {edge from to} in um along the edge
# Each port's PCS and codec pins lie on the north edge right above its
# partition in the partition's own order; its PMA lanes and scan chains lie
# on the south edge under it. Configuration pins are at the south-west,
# east of the SRAMs, and the top's clocks, reset and chains in the middle.
proc port_bits {names width port} {
  set bits {}
  foreach name $names {
    for {set b 0} {$b < $width} {incr b} {
      lappend bits "$name\[[expr {$width * $port + $b}]\]"
    }
  }
  return $bits
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_regions {}
for {set p 0} {$p < 4} {incr p} {
  set x [expr {$edge_margin + $p * ($partition_width + $channel_width)}]
  set pcs_tx [concat [port_bits pcs_tx_data 132 $p] [port_bits pcs_tx_valid 2 $p] [port_bits pcs_tx_ready 1 $p]]
  set encoder [concat [port_bits rs_enc_data 100 $p] [port_bits {rs_enc_valid rs_enc_start} 1 $p] \
    [port_bits rs_par_data 100 $p] [port_bits {rs_par_valid rs_par_start} 1 $p]]
  set decoder [concat [port_bits rs_dec_data 100 $p] [port_bits {rs_dec_valid rs_dec_start} 1 $p] \
    [port_bits rs_dec_start_pos 4 $p] [port_bits rs_cor_data 100 $p] \
    [port_bits {rs_cor_valid rs_cor_start rs_cor_uncorr} 1 $p] [port_bits rs_cor_count 16 $p]]
  set pcs_rx [concat [port_bits pcs_rx_data 132 $p] [port_bits pcs_rx_valid 2 $p]]
  set lanes [port_bits {pma_tx_data pma_rx_data} 100 $p]
  set chains {}
  for {set c 0} {$c < $partition_chains} {incr c} {
    set bit [expr {$partition_chains * $p + 11 + $c}]
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set lanes_from [expr {$p == 0 ? $x + 0.6 * $partition_width : $x + 1}]
  set north {}
  foreach group [list $pcs_tx $encoder $decoder $pcs_rx] {fraction_patterns fraction} [lrange $partition_pin_fractions 0 7] {
    lassign $fraction edge from to
    lappend north $group [list top [expr {$x + max(1.0, $from * $partition_width)}] \
      [expr {$x + min($partition_width - 1.0, $to * $partition_width)}]]
  }
  lappend pin_regions {*}$north \
    $lanes   [list bottom $lanes_from [expr {$x + $partition_width - 8}]] \
    $chains  [list bottom [expr {$x + $partition_width - 8}] [expr {$x + $partition_width - 1}]]
}
set middle [expr {$die_width / 2}]
set top_chains {}
for {set c 0} {$c < 11} {incr c} {
  lappend top_chains "scan_in\[$c\]" "scan_out\[$c\]"
}
lappend pin_regions \
  {cfg_*} [list bottom 45 [expr {$edge_margin + 0.6 * $partition_width - 1}]] \
  {clk} [list bottom [expr {$middle - 0.5}] [expr {$middle + 0.5}]] \
  [concat {rst_n scan_mode scan_en scan_clk_*} $top_chains] [list bottom [expr {$middle - 6}] [expr {$middle + 6}]]

# scan
# The shift clocks in the order of their phases, 1 ns apart.
set scan_chains 11
set scan_chain_first_port 0
set scan_phase_order {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}

# checks
set utilization_limit 48
set supply_pin_layer M9
