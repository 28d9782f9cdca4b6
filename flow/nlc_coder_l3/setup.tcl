# nlc_coder_l3 block settings, by stage

set design nlc_coder_l3
set build build/nlc_coder_l3

# Synthesis
set rtl_files [concat [lsort [glob -nocomplain rtl/*.v]] [lsort [glob -nocomplain rtl/ihp/*.v]] rtl/l3/nlc_coder_l3.v]
set sram_single RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_dual RM_IHPSG13_2P_1024x32_c2_bm_bist
set flop_cell sg13g2_dfrbpq_1
set scan_flop_cell sg13g2_sdfrbpq_1
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Units stay apart until mapping, so that no register is shared between lanes.
# Each unit's logic is placed in one band of the floorplan.
set units {
    nlc_lane lane
    nlc_commit lane
    nlc_input shared
    nlc_linebuf shared
    nlc_rate shared
    nlc_packer shared
    nlc_outfifo shared
    nlc_regs south
}

# Floorplan
set target_utilization 0.54
set aspect_ratio 1.5
# Cell area added after synthesis, as measured on the full design: tie cells
# for every flop without reset and every tied macro pin (7%), placement and
# port buffers (7%), then the clock tree and its hold repair. The stock tree
# added 22% there, which the planned tree is to bring down to about 18%.
set cell_growth 0.32
set core_margin 10.0
set macro_halo 10.0
set macro_halo_pins 20.0
set south_strip_min 60.0
set lane_gap_min 100.0
set lane_channel_max 1000.0

# Pin edges, with the clock and reset of each edge's interface
set pin_edges {
    west {clk_core rst_core_n pix_valid pix_data* pix_eol pix_eof pix_ready}
    east {clk_dl rst_dl_n dl_valid dl_data* dl_ready}
    south {clk_fabric ahb_* sts_irq scan_en scan_mode scan_in* scan_out*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set grid_top_layer TopMetal1
set grid_strap_width 2.2
set grid_strap_pitch 75.6
set grid_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set macro_strap_offset 10.0

# Placement
set place_density 0.60
# Lane regions hold each lane's stages N to 3. The registers of stages 4 to
# 6 (code, code length and line size) stay free. With region_gates 1 the
# gates that feed only one lane's held registers and bank pins join it too.
set region_free {}
set region_gates 1
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# Clock trees and repair
# A buf_16 stage takes about 0.11 ns at the slow corner whatever its load
# up to 0.1 pF, so the tree's delay is its number of levels. Buffers 600 um
# apart on the tree and 1,000 um apart on the trunk took the latest arrival
# on the placed database from 2.57 ns (the two-lane block's tree: 200 um,
# buf_4 to buf_16 and the tool's root repair) to 2.07 ns.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_tree_distance 600
set cts_ndr half
set cts_trunk_segment 1000.0
set cts_trunk_first 20.0
set insertion_estimate_limit 2.5
# Sign-off read up to 0.11 ns less hold slack than the tree stage's estimate
# after a repair at 0.05 ns.
set hold_margin 0.15

# Routing
# Metal2 carries the macros' pins and is crowded near them, so global routing
# keeps more of it in reserve than of the upper layers.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan chains, each inside one clock domain
set scan_chains {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_core
    4 clk_core
    5 clk_core
    6 clk_fabric
    7 clk_dl
}
# Every nlc_sync and nlc_reset_sync names its first flop capture, and no
# chain may end on one.
set scan_no_tail {*.capture_reg}

# Constraints by mode
set sdc_func {constraints/nlc_coder_common.sdc constraints/nlc_coder_func.sdc constraints/nlc_coder_l3_crossings.sdc}
set sdc_shift {constraints/nlc_coder_common.sdc constraints/nlc_coder_shift.sdc constraints/nlc_coder_l3_crossings.sdc}
