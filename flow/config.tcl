# ============================================================================
# config.tcl : Firefinch-TSC flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design        firefinch
set root          [file normalize [file join [file dirname [info script]] ..]]
set build         [file join $root build flow]
set threads       4

set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_views     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lefs     [list $platform/lef/sg13g2_stdcell.lef \
                        $platform/lef/sg13g2_io.lef \
                        $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend cell_lefs $kit_views/sg13g2_sram/lef/$master.lef
}

# Liberty by corner: standard cells, pads, SRAMs
set corner_names  {slow fast}
set corner_files(slow) [list \
    $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_views/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_files(fast) [list \
    $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_views/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend corner_files(slow) $kit_views/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend corner_files(fast) $kit_views/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Wire capacitance by corner.  The extraction rules hold nominal values
# only; the slow corner takes every wire's capacitance 12% above them and
# the fast corner 12% below, the spread that sign-off's timer reads into its
# SPEF per corner (*C_UNIT 1.12 PF and 0.88 PF in run R9's parasitics).
# Run R9's ECO read the nominal extraction at both corners and saw +0.337 ns
# on the path that sign-off read at -0.206 ns.
set spef_c_unit(slow) 1.12
set spef_c_unit(fast) 0.88

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set num_lanes        4
set clock_period_ps  8680
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}

# Pads would serve ABC as buffers, clock gates come only from tsc_clkgate,
# and scan flops are swapped in by the scan stage.
set dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core height is set by the rows below.  The width is the one that 53%
# utilization of the synthesized cells plus macros gave at RTL freeze
# (3b7cb9e), so that later RTL changes for timing keep the outline.
set target_utilization  0.53
set core_width          3866.40
set core_height         1450.00

# Pad ring: 70 um seal ring, 70 um bond pad, 180 um pad cell, 50 um core ring
set seal_offset         70.0
set bondpad_size        70.0
set pad_length          180.0
set core_margin         370.0

set site                CoreSite
set row_height          3.78

# Metal1 to Metal5 on the cells' 0.48 x 0.42 grid
set track_pitch {
    Metal1      {0.48 0.42}
    Metal2      {0.48 0.42}
    Metal3      {0.48 0.42}
    Metal4      {0.48 0.42}
    Metal5      {0.48 0.42}
    TopMetal1   {2.28 2.28}
    TopMetal2   {4.00 4.00}
}
set signal_layers       Metal2-Metal5

# Core rows from south to north, heights in um; the middle logic takes
# whatever the others leave.
set rows {
    link_strip      100
    q_row           220
    lane_channel    360
    i_row           220
    middle_logic    {}
    north_row       192
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# Signal pads are named by their port, supply pads by their net.  South and
# north run west to east, west and east run south to north.
set pad_order(south) {}
foreach link {0 1 2 3} {
    foreach port {d[0] d[1] clk d[2] d[3] frm} {
        lappend pad_order(south) lnk${link}_$port
    }
}
set pad_order(west) {
    VDD VSS drv_slot drv_grp[0] drv_grp[1] drv_grp[2] drv_grp[3] VSS VDD
    drv_freq[0] drv_freq[1] drv_freq[2] drv_freq[3] clk rst_n IOVSS IOVDD
}
set pad_order(north) {
    pnl_vsync pnl_hsync test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] VDD VSS
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
set pad_order(east) {
    VSS VDD spi_sck spi_cs_n VDD VSS spi_mosi spi_miso host_irq IOVDD IOVSS
}
set supply_pad_masters {
    VDD     sg13g2_IOPadVdd
    VSS     sg13g2_IOPadVss
    IOVDD   sg13g2_IOPadIOVdd
    IOVSS   sg13g2_IOPadIOVss
}

# Pad pitch along each edge; each link's six pads are centred over its lane
# column, and the north supply pair straddles the die's centre line.
set pad_pitch(south)    90.0
set pad_pitch(west)     88.0
set pad_pitch(north)    180.0
set pad_pitch(east)     120.0
set pad_start           2.0
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each entry: row, instance name expression, orientation, slot along the row.
# The lane macros sit in their lane's column, the north row runs noise,
# baseline, frame 0, frame 1 from the west.
set macro_halo      40.0
set macro_plan {}
foreach lane {0 1 2 3} {
    set lane_path [format {g_lane\[%d\]\.u_lane} $lane]
    lappend macro_plan [list q_row "$lane_path\\.u_quadrature\\.u_macro\$" MX $lane]
    lappend macro_plan [list i_row "$lane_path\\.u_inphase\\.u_macro\$"    R0 $lane]
}
lappend macro_plan {north_row {u_noise\.u_averages\.u_macro$}             R0 0}
lappend macro_plan {north_row {u_base\.u_baselines\.u_macro$}             R0 1}
lappend macro_plan {north_row {u_image\.g_frame\[0\]\.u_frame\.u_macro$} R0 2}
lappend macro_plan {north_row {u_image\.g_frame\[1\]\.u_frame\.u_macro$} R0 3}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ring_width          15.0
set ring_spacing        5.0
set ring_offset         5.0
set rail_width          0.44
set mesh_width          6.0
set mesh_pitch          60.0
set mesh_offset         20.0
set macro_strap_width   2.0
set macro_strap_pitch   20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     4
set scan_swap {
    sg13g2_dfrbp_1      sg13g2_sdfrbp_1
    sg13g2_dfrbp_2      sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1     sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2     sg13g2_sdfrbpq_2
}

# Synchronizer stages stay out of the chains, so that each first stage feeds
# only its second.
set scan_exclude {
    {_sync\.stage}
    {_reset\.stage}
}

# ----------------------------------------------------------------------------
# Placement and routing model
# ----------------------------------------------------------------------------
set place_density       0.60
set place_setup_margin  0.20

# The platform's wire parasitics read run R5's 278 worst clk endpoints 0.27 ns
# better than its extraction (median; up to 1.9 ns on long enable wires).
# Every layer's resistance is raised by 30% and its capacitance by 10% for the
# estimates before extraction, which brought that median to 0.01 ns.
set wire_resistance_scale   1.3
set wire_capacitance_scale  1.1

# Wire RC of each routing layer for the estimates on global routes, nominal,
# in ohm/um and fF/um.  The platform's layer values read Metal5 at 0.086
# fF/um, where the extraction of run R16's finished chip gives 0.174: the
# long nets run on Metal5, and run R16's scheduler paths, whose 500 to 850 um
# wires lie there, fell from +0.013 ns at global route to -1.368 ns after
# detailed routing, with each such wire's capacitance doubled.  The values
# below are flow/rc_correlation.py's on run R16's build/flow/firefinch.def and
# firefinch.spef (nets of 100 um and more with 90% of their length on the
# layer; Metal2 rests on 12 such nets), copied here by hand.  read_wire_rc
# sets them for each corner with that corner's capacitance (spef_c_unit), as
# the extraction is read, in place of the scaled platform values.  Placement
# and the clock trees keep their own wire values above and below.
set layer_rc {
    Metal2  1.169  0.1254
    Metal3  1.366  0.1686
    Metal4  1.182  0.1550
    Metal5  0.983  0.1735
}

# Clock nets are estimated with the RC of this layer, unscaled.  The
# platform's clock wire (2.49 ohm/um, 1.3 times that here) read run R12's
# routed clk arrivals 0.95 ns late on average and its gate groups' means
# 0.63 ns apart, where Metal4's RC read them 0.10 ns late and 0.19 ns apart
# (the tree stage's database against the detailed route's slow extraction).
set clock_wire_layer        Metal4
set layer_adjustment {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, leaves and root alike.
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60.0
set cts_buffer_distance  200.0
set macro_clock_buffer   sg13g2_buf_8
# The step that takes a macro's lead down towards the bound below.  With
# sg13g2_dlygate4sd1_1 (about 0.3 ns) lane 3's macros fell from about 0.9 to
# 0.58 ns of lead on run R15's placement (trial C16); sg13g2_buf_1 steps by
# about 0.1 ns and left every lead between 0.70 and 0.85 ns (trial C16b).
set macro_clock_delay    sg13g2_buf_1

# The lead bound sits below the specification's 1.0 ns, because run R11's
# frame 1 macro read 0.962 ns of lead at the tree stage and 1.040 ns routed.
set macro_lead_max       0.85

# Trunks from a gate to the gates below it
set trunk_cell           sg13g2_buf_8
set trunk_reach_um       0.0
set gate_output_buffer   sg13g2_buf_16
set trunk_step_um        400.0

# Clock gates of the netlist (tsc_clkgate), whose branches are balanced
set clock_gate_masters {sg13g2_slgcp_1}

# Delay cells for balancing the clk branches, with their delay at the slow
# corner
set balance_delays {
    sg13g2_dlygate4sd3_1    0.62
    sg13g2_dlygate4sd1_1    0.22
    sg13g2_buf_1            0.06
}
set balance_tolerance    0.08
set balance_rounds       10

# Delay cells for balancing leaves within a group, with their delay in place
# at the slow corner ahead of a clock buffer.  There sg13g2_buf_1 came out at
# 0.18 ns on the tree stage's estimates, three times its step above.
set leaf_delays {
    sg13g2_dlygate4sd3_1    0.68
    sg13g2_dlygate4sd1_1    0.24
    sg13g2_buf_1            0.18
}

# Buffer for registers delayed apart from their driver, with its delay
set leaf_buffer_cell     sg13g2_buf_4
set leaf_buffer_delay    0.17

# The setup margins of the tree and route repairs cover the long enable
# wires, which the corrected estimate still reads up to 0.5 ns better than
# the extraction (the worst tenth of run R5's endpoints).
set cts_setup_margin     0.20
set cts_hold_margin      0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_congestion_iterations 50
set route_setup_margin          0.20
set route_hold_margin           0.05
set hold_mend_cell              sg13g2_dlygate4sd1_1
set antenna_diode               sg13g2_antennanp
set antenna_iterations          5
set antenna_margin              10

# Fill cells only; the decap cells break Metal1 spacing after routing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration         64

# Detailed routing is the only step that scales with threads, and the
# stages that run it have the machine to themselves.
set route_threads               14

# An ECO stage buffers a gate pin over the antenna ratio (see eco_lib.tcl).
set antenna_buffer              sg13g2_buf_8
set antenna_rounds              2

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set kit_klayout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set gds_files [list $platform/gds/sg13g2_stdcell.gds \
                    $platform/gds/sg13g2_io.gds \
                    $platform/gds/bondpad_70x70.gds]
foreach master $sram_masters {
    lappend gds_files $kit_views/sg13g2_sram/gds/$master.gds
}

# The SRAM layouts hold empty bit-cell placeholders.
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set picture_width        1000
