# fec_port settings
set top fec_port
set sram_masters {fakeregfile_128x64}
set hard_blocks {}

# outline
# The outline comes from the routed cell area, not from a growth guess.
# With the clock gates' hold repair held to its margin (R48), the routed
# partition held 8,358 um2 of cells, taps and register files, 46.8% of the
# core of R41 to R48 (93.96 x 190.08 um), under the floorplan check's band.
# At 48% routed utilization that needs a core of 17,413 um2, and a 1:2 die
# of whole sites (0.054 um) and rows (0.27 um) with the 1.08 um core margin
# (four rows, twenty sites) is 95.04 x 190.08 um: a core of 92.88 x 187.92
# um (1,720 sites by 696 rows, 17,454 um2, 47.9%).
set die_width 95.04
set die_height 190.08
set core_margin 1.08

# routing
set min_routing_layer M2
set max_routing_layer M6

# grid
# M5 and M6 straps come in VDD and VSS pairs at a 5.4 um pitch. Supply pins
# are the M6 straps.
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
# The core's M5 pairs come every 2.7 um, twice as often as the M6 pairs.
# The rows' M1 and M2 rails are 18 nm wide, and a row's current runs along
# them to the nearest M5 pair: with a pair every 5.4 um, the clock-gated
# partition's clustered clock buffers (the transmit FIFO's twelve gated
# branches stand in one area) read 0.65% to 0.68% of drop at 1.25 times
# power in the own check, over its 0.50% share (R45, R46b), and 0.34% with
# a pair every 2.7 um (R46f). M5 stays under a third used.
set m5_strap_pitch 2.7
# one more pair at the rows' east ends, beside the receive memories: its
# west strap starts this far west of the rows' end, which the grid finds
# from the receive memories' placement
set m5_east_inset 0.55
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
# one more pair under the core's north edge
set m6_north_offset [expr {$die_height - 2 * $core_margin - 1.2}]
# Over the register files M5 straps come five times as often.
set sram_m5_pitch 1.08
set sram_m5_offset_west 0.2
set sram_m5_offset_east 0.5
set sram_grid_halo 1.0

# M6 band
# The top runs its east-west lane buses on M6 over the south of the
# partition, where the partition routes no M6 signal. Each strap pair with
# its spacing to the next wire takes 12 of the 84.4 M6 tracks (0.064 um
# pitch) in a 5.4 um pitch, so 72.4 / 84.4 = 85.8% of the band's tracks stay
# free. A third of the partition's 2,970 M6 tracks (190.08 / 0.064) is 990,
# so the band is 990 x 0.064 / 0.858 = 73.8 um high.
set m6_track_pitch 0.064
set m6_free_share [expr {1.0 - 12 * $m6_track_pitch / $strap_pitch}]
set m6_band_height [expr {$die_height / 3.0 / $m6_free_share}]
# The band's blockages only keep the router off its free tracks; they touch
# the straps, and the final layout and the partition's view go without them,
# as without the M5 blockages over the register files' pins.
set routing_blockage_layers {M5 M6}

# register files
# Transmit memories (u_tx_ram) stand at the west core edge, mirrored so that
# their pins face east, and receive memories at the east edge in R0.
set tx_sram_pattern *u_tx_ram*
set tx_sram_orientation MY
set rx_sram_orientation R0

# pins, as {edge from to} in um along the edge
# North from west to east: PCS transmit, encoder, decoder, PCS receive.
# South: transmit lanes, register bus, clock, reset and scan in the middle,
# status, receive lanes.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_fractions {
  {pcs_tx_data* pcs_tx_valid* pcs_tx_ready}  {top 0 0.25}
  {rs_enc_* rs_par_*}                        {top 0.25 0.5}
  {rs_dec_* rs_cor_*}                        {top 0.5 0.75}
  {pcs_rx_*}                                 {top 0.75 1}
  {lane_tx_data*}                            {bottom 0 0.34}
  {reg_req_* reg_rsp_*}                      {bottom 0.34 0.45}
  {clk rst_n scan_en scan_in* scan_out*}     {bottom 0.45 0.55}
  {stat_*}                                   {bottom 0.55 0.66}
  {lane_rx_data*}                            {bottom 0.66 1}
}
set pin_regions {}
foreach {patterns fraction} $pin_fractions {
  lassign $fraction edge from to
  lappend pin_regions $patterns [list $edge [expr {max(1.0, $from * $die_width)}] \
    [expr {min($die_width - 1.0, $to * $die_width)}]]
}

# scan
set scan_chains 19
set scan_chain_first_port 0
set scan_phase_order {clk}

# checks
# Routed utilization is held at 48% from both sides; a placed layout, which
# has no tree, hold buffers or repair yet, only stays under the ceiling.
set utilization_target 48.0
set utilization_tolerance 1.0
set utilization_limit [expr {$utilization_target + $utilization_tolerance}]
set supply_pin_layer M6

# timing repair (ps)
# Timed flat with the top, the partition's own hold paths read 4 to 6 ps
# worse than in its own run, so it keeps 16 ps in hand.
set hold_margin 16
# The hold repair aims at the margin and no further, and the kit's delay
# cells serve it alone, as at the top: with the stock repair, which pads
# ends that already meet the margin, and BUFx2 and BUFx4 alone, the
# clock-gated partition took 3,278 hold buffers (1,781 BUFx2, 1,497 BUFx4),
# 512 of them at the global route (R46a), and 1,734 with this (R46f).
set hold_repair_to_margin 1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Repaired only up to the margin, ends sit closer to it, and after detailed
# routing the worst read 10.8 ps in the flow's extraction (R46b). Sign-off
# read hold 2 ps worse than the flow's ECO stage, at a register file's
# address pin (+10.4 ps against 12 in hand, R48; +10.2 ps, R49a), so the
# ECO on the extracted layout keeps 14 ps in hand (R49b: +12.0 ps).
set eco_hold_margin 14
# Sign-off read the partition's input ports 5 ps under the flow's ECO stage
# (scan_in[14] +9.6 ps against +14.9, R55), as at the top, since their hold
# counts from a register's clock and gets no credit for the shared tree. So
# the registers behind the input ports take 5 ps more hold uncertainty
# (R55's partition from its tree on: +12.5 ps, 1,688 hold buffers).
set input_hold_extra 5
