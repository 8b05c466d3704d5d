# Berneray-CIRC layout settings, by stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 8

# libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef $platform_dir/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib flow/views/bondpad_70x70.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib flow/views/bondpad_70x70.lib]
set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# timing modes, each a list of constraint files read in order
set mode_constraints [dict create \
    func  {constraints/functional.sdc constraints/func.sdc} \
    mbist {constraints/functional.sdc constraints/mbist.sdc} \
    shift {constraints/shift.sdc}]

# floorplan
# Release 1.0's outline, held so that the die keeps its area goal, its pad ring and its SRAM rows.
set core_area {362.88 362.88 1870.08 1871.10}
set die_area {0 0 2234 2234}
# Cells, spares and SRAMs over the core before scan. Release 1.0 started at 51.96% and grew by 5.3
# points with scan, the tree and repair, so 55% still places under the density of 0.62.
set max_utilization 0.55
set core_site CoreSite
set seal_ring_offset 70.0
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set corner_size 180.0

# pad order along each edge: north and south from west to east, west and east from north to south
set pads_north {
    u_pad_vdd_n0 u_pad_vss_n0 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_clk
    u_pad_vdd_n1 u_pad_vss_n1 u_pad_rst_n u_pad_irq u_pad_clk_io_out u_pad_vdd_n2 u_pad_vss_n2
}
set pads_south {
    u_pad_vdd_s0 u_pad_vss_s0 u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_scan_en
    u_pad_vdd_s1 u_pad_vss_s1 u_pad_test_mode u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2
    u_pad_scan_out_3 u_pad_vdd_s2 u_pad_vss_s2
}
set pads_west {
    u_pad_efm_data_1 u_pad_efm_data_0 u_pad_efm_valid_0 u_pad_wobble_0
    u_pad_efm_data_3 u_pad_efm_data_2 u_pad_efm_valid_1 u_pad_wobble_1
    u_pad_iovdd_w0 u_pad_iovss_w0
    u_pad_efm_data_5 u_pad_efm_data_4 u_pad_efm_valid_2 u_pad_wobble_2
    u_pad_efm_data_7 u_pad_efm_data_6 u_pad_efm_valid_3 u_pad_wobble_3
}
set pads_east {
    u_pad_host_frame u_pad_host_strobe u_pad_host_chan_1 u_pad_host_chan_0 u_pad_host_status_1
    u_pad_host_status_0 u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_host_data_7 u_pad_host_data_6
    u_pad_host_data_5 u_pad_host_data_4 u_pad_iovdd_e1 u_pad_iovss_e1 u_pad_host_data_3
    u_pad_host_data_2 u_pad_host_data_1 u_pad_host_data_0
}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros: SRAM rows on the north and south core edges, channel pairs apart by the pad gap
set macro_halo 20.0
set macro_pair_spacing 20.0
set macro_channel_gap 70.0
# share of the core width beside the SRAM rows that goes to the west column (front ends); the rest is
# the east column (host registers)
set west_column_share [expr {215.0 / (215.0 + 170.0)}]

# Spare cells for a metal-only fix. The groups stand on a grid that puts every logic cell within
# 150 um of one: 8 by 4 over the band between the SRAM rows, and beside each SRAM row two in the
# middle of the west column, of the pads' channel and of the east column.
set spare_prefix spare_
set spare_band_origin {457.08 818.7}
set spare_band_pitch {188.4 198.8}
set spare_band_size {8 4}
set spare_side_x {478.61 1142.9 1780.77}
set spare_side_y {452.0 630.2 1603.8 1782.0}
set spare_cells {
    sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_4 2 sg13g2_buf_4 2 sg13g2_xor2_1 2 sg13g2_xnor2_1 2
    sg13g2_mux2_1 2 sg13g2_a21oi_2 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 2 sg13g2_sdfrbpq_1 2
}
set spare_flop sg13g2_sdfrbpq_1
# More XOR and XNOR in the band groups (column and row) by the four ATIP framers. With the spares in
# place the framers' registers lie along the band's west column, and each framer's nearest group is
# one of its four (50 to 108 um from the registers' centre).
set spare_atip_groups {0 0 0 1 0 2 0 3}
set spare_atip_cells {sg13g2_xor2_1 2 sg13g2_xnor2_1 2}
# every input is tied low, with at most the kit's fanout limit of 8 pins on a tie cell
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
# rows that a group spans
set spare_group_lines 4
# the flops' clock is the clk pad's net, which the tree builder turns into leaves, and their reset the
# core's clk reset
set spare_clock_pin {u_pad_clk p2c}
set spare_reset_pin {u_core.u_clock_reset.u_core_reset_sync.u_test_mux X}

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 4.0
set pad_strap_width 20.0
set rail_width 0.44
set strap_width 4.0
set strap_pitch 75.6
set sram_strap_width 3.0
set sram_strap_pitch 20.0

# routing: Metal1 carries the rails and cell pins, TopMetal1 and TopMetal2 the power grid alone
set signal_layers Metal2-Metal5
set max_signal_layer Metal5

# scan
set scan_chain_count 4
set scan_swaps {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# placement
set place_density 0.62
set place_seed 1

# timing modes seen together from the clock tree on
set scene_modes {func shift}

# clock tree: the kit's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set cts_max_skew 0.2
set sram_read_clock_cell sg13g2_buf_4
# the divider drives the clk_io mux alone, and this buffer beside it the divider's own logic
set divider_load_cell sg13g2_buf_2
# Sign-off's bound on the spread of registers on port paths (3% of the 40 ns shift period) and the
# margin that the divider's clock keeps from it after the tree
set port_register_spread 1.2
set port_register_margin 0.15
set divider_clock_cell sg13g2_buf_4
set divider_clock_most 8

# Host outputs against the forwarded clock: the same chain of delay cells in each path, one cell
# longer each round until every port meets the margin at the fast corner
set host_outputs {host_* irq}
set host_delay_cell sg13g2_dlygate4sd3_1
set host_delay_most 3
set host_hold_margin 0.1

# repair after the tree; the margin also covers the SRAMs' large hold times
set hold_margin 0.1
# The ECO repairs hold again on extracted parasitics. Its margin keeps the SRAM inputs, whose hold
# times are the largest, clear of the uncertainty that sign-off adds per corner.
set eco_hold_margin 0.05

# Crosstalk bound. Coupling capacitance counts twice on late edges and not at all on early ones, the
# Miller factors of a neighbour with the victim's own slew switching the other way and the same way.
# The capacitance of each corner is the nominal extraction scaled like sign-off's (1.12 slow, 0.88 fast).
set crosstalk_late_factor 2.0
set crosstalk_early_factor 0.0
# The layout tool's own extraction puts about 1.7 times sign-off's share of the capacitance into
# couplings, so the crosstalk round aims at no more than meeting hold under the bound.
set crosstalk_hold_margin 0.0
# The buffer that takes over a net whose glitch bound reaches a receiver's threshold. Its holding
# resistance is about a quarter of the one-unit gates that drove the nets found.
set noise_buffer_cell sg13g2_buf_4
# Last noise repairs, from the noise check with SPICE refinement on sign-off's parasitics of the
# layout that the noise round gave (runs/crosstalk_1.rst). Each names a net, the cell that must drive
# it, and the driver's new cell, or split for a second buffer in the middle of the net's loads.
set noise_repairs {
    {_29296_ sg13g2_nor2b_1 sg13g2_nor2b_2}
    {net2355 sg13g2_buf_4 split}
}
set capacitance_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}

# global route: capacity kept back on the crowded lower layers, which halves detailed routing on this kit
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10

# detailed route and fill; decap cells are left out because they break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A layout's own settings, read after these: the low-power layout names flow/settings_lp.tcl. Release 1.2
# and Revision C name none.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
