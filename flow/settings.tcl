# Flow settings for both levels; the level's own follow
set level $::env(LEVEL)
set build_dir build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0
# Macros' M4 pins meet the M4 tracks only from a multiple of this pitch.
set m4_track_pitch 0.048

# The kit's stock bars, the scan flops (swapped in by script) and clock gates
# (instantiated only), and the flops that have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# placement
set place_density 0.60

# scan
set scan_enable_port scan_en
set scan_chain_limit 450
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_enable_buffer BUFx2_ASAP7_75t_R

# clock tree (ps)
# The tree is built of RVT buffers, priced by M5's resistance (19 ohm/um)
# rather than the platform's 51 ohm/um for clock wires.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 45
set min_clock_layer M4
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer BUFx12_ASAP7_75t_R
set sram_clock_lead 2
# A clock gate drives at most this many loads itself, and more through leaf
# buffers, each with as many at most.
set gate_leaf_loads 28
# The tree builder balances the free registers against the gated branches:
# with BUFx8 leaves there, or 40 loads a leaf, the partition's tree came
# out 35 ps later with half as many buffers again (R46d).
set gate_leaf_buffer BUFx12_ASAP7_75t_R
# A gate whose registers come later than the free registers by more than
# this moves up the tree.
set gate_tolerance 8.0
# Once the tree is built, the balance steps clock buffers and gates until
# few registers lie further than this from the mean (flow/clock_tree.tcl,
# tree balance), over the cells above this many leaves at a time, for this
# many steps at most (0: no balance).
set tree_tolerance 10.0
set tree_balance_candidates 4
set tree_balance_steps 150
# A register on a clock branch of its own is brought this near the mean
# (flow/branches.tcl).
set branch_tolerance 3.0
# Clock buffers and gates keep this many sites free on either side once the
# tree is built, so that no two of them share a short stretch of a row's
# rails. The gated branches' leaf buffers stand at their registers'
# centres, and where gates' registers share one area (the transmit FIFO's
# entries) a dozen BUFx12 came to stand side by side. Moved onto the M5
# straps instead, they crowded round the nearest one and read twice the
# drop (R46e).
set clock_cell_padding 16

# timing repair (ps)
# Sign-off asks 47 ps of setup at SS in function (5% of the period), gating
# checks included, and the flow's estimates can read a few ps better than
# sign-off's extraction, so the setup repair aims at 55 ps. The hold repair
# may spend setup down to 10 ps.
set setup_target 55
set setup_margin 10
set hold_margin 10
# Whether the hold repair aims at its margin and pads no end that meets it,
# whether estimates from the global route on foretell extraction by the
# platform's rules, and the cells that the hold repair alone may use though
# barred elsewhere: see each level's settings.
set hold_repair_to_margin 0
set estimate_by_rules 0
set hold_cells {}
# The ECO on the extracted layout needs little in hand.
set eco_hold_margin 5
# The ECO repairs hold alone unless a level's settings ask for setup first.
set eco_repair_setup 0
# Extra hold uncertainty (ps) at the registers behind the input ports and
# behind the partitions' outputs: see input_hold_uncertainty in clocking.tcl
# and each level's settings.
set input_hold_extra 0
set partition_hold_extra 0

# routing
set layer_adjustment 0.25
# Blockages that only steer the router, taken away at the finish: M5 over
# the memories' pin columns.
set routing_blockage_layers {M5}
# Rows mix three Vt implants, and each gap is filled in its neighbours' own.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

source flow/$level/settings.tcl
