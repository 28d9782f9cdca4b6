# nlc_coder_l3 floorplan: outline, macro tiers, pins, rows and power grid
source flow/nlc_coder_l3/setup.tcl
source flow/lib/flow.tcl
source $build/1_synth_area.tcl
stage_start floorplan

read_views [list $sram_single $sram_dual]
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func

# Outline
# The core holds the macros and the cells at the target utilization, with the
# cell area that the tree and the repairs will add to the synthesized area.
# The outline was fixed from the first synthesis of the frozen RTL at three
# lanes (802,162 um2 of cells, 2,375,736 um2 of macros, 6,360,352 um2 of
# core at 3:2), rounded up to whole rows and sites, so a later change of the
# synthesized area moves nothing. Rows need no taps on this kit.
set cell_area [expr {$synth_cell_area * (1.0 + $cell_growth)}]
set core_area [expr {($cell_area + $synth_macro_area) / $target_utilization}]
set site_width 0.48
set row_height 3.78
set core_height 2060.10
set core_width 3090.24
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid, none on TopMetal2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Buffers from mapping go; repair_design buffers again where the placement needs it.
set abc_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr abc_buffers
    }
}
remove_buffers
# A tie cell beside each load
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

# Macro tiers, south to north
# The macro rows take their own height whatever the outline. The south strip
# and the two channels share the rest in proportion to the cell area of the
# units placed in them, the south strip with a floor for the AHB pins.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set single [[ord::get_db] findMaster $sram_single]
set dual [[ord::get_db] findMaster $sram_dual]
set single_width [expr {[$single getWidth] / double($dbu)}]
set single_height [expr {[$single getHeight] / double($dbu)}]
set dual_width [expr {[$dual getWidth] / double($dbu)}]
set dual_height [expr {[$dual getHeight] / double($dbu)}]
set macro_rows [expr {2 * $single_height + $dual_height}]
set free_height [expr {$core_height - $macro_rows}]
set lane_area [dict get $synth_band_area lane]
set shared_area [expr {[dict get $synth_band_area shared] + [dict get $synth_band_area top]}]
set south_area [dict get $synth_band_area south]
set all_area [expr {$lane_area + $shared_area + $south_area}]
set south_height [expr {max($south_strip_min, $free_height * $south_area / $all_area)}]
set channel_height [expr {$free_height - $south_height}]
set lane_channel [expr {$channel_height * $lane_area / ($lane_area + $shared_area)}]
set lane_channel [expr {min($lane_channel, $lane_channel_max)}]
set shared_channel [expr {$channel_height - $lane_channel}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set tier_s [snap $south_height $row_height]
set tier_u [snap [expr {$tier_s + $single_height + $lane_channel}] $row_height]
set tier_n [expr {$core_height - $dual_height}]

# Lanes stand in columns, with equal gaps at the edges and between them. The
# north tier spreads its three macros the same way.
set lanes $synth_lanes
set gap [expr {($core_width - $lanes * $single_width) / ($lanes + 1)}]
if {$gap < $lane_gap_min} {
    stage_fail "lane gaps of [format %.1f $gap] um are under $lane_gap_min um"
}
set north_gap [expr {($core_width - 2 * $single_width - $dual_width) / 4}]
proc column {index} {
    global gap single_width site_width
    return [snap [expr {$gap + $index * ($single_width + $gap)}] $site_width]
}

# Macros by name: each lane's bank O below its channel and bank E above it,
# the line banks and the FIFO in the north tier.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^core\.lane\[(\d+)\]\..*bank_o\.} $name -> lane]} {
        set x [column $lane]
        set y $tier_s
        set orient MX
    } elseif {[regexp {^core\.lane\[(\d+)\]\..*bank_e\.} $name -> lane]} {
        set x [column $lane]
        set y $tier_u
        set orient R0
    } elseif {[regexp {^core\.line_buffer\..*bank_a\.} $name]} {
        set x [snap $north_gap $site_width]
        set y $tier_n
        set orient R0
    } elseif {[regexp {^core\.line_buffer\..*bank_b\.} $name]} {
        set x [snap [expr {2 * $north_gap + $single_width}] $site_width]
        set y $tier_n
        set orient R0
    } elseif {[regexp {^core\.output_fifo\.} $name]} {
        set x [snap [expr {3 * $north_gap + 2 * $single_width}] $site_width]
        set y $tier_n
        set orient R0
    } else {
        stage_fail "no tier for macro $name"
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 2 * $lanes + 3} {
    stage_fail "placed $placed macros, expected [expr {2 * $lanes + 3}]"
}
check_macros

# Keep-outs: rows stop short of every macro, and the pin edge gets a wider
# band for the escape routing of its bus pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y0 [$box yMax]
        set y1 [expr {$y0 + round($macro_halo_pins * $dbu)}]
    } else {
        set y1 [$box yMin]
        set y0 [expr {$y1 - round($macro_halo_pins * $dbu)}]
    }
    set x0 [expr {[$box xMin] - round($macro_halo * $dbu)}]
    set x1 [expr {[$box xMax] + round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Pins on their edges, placed again once the cells are
source flow/nlc_coder_l3/pins.tcl

# Power grid
source flow/nlc_coder/pdn.tcl
check_supplies

set handle [open $build/reports/floorplan.rpt w]
puts $handle "nlc_coder_l3 outline, fixed from the first synthesis at three lanes"
puts $handle [format "%-44s %12.0f um2" "synthesized cells, scan, no ABC buffers" $synth_cell_area]
puts $handle [format "%-44s %12.0f um2" "with [expr {round($cell_growth * 100)}]% for tree and repairs" $cell_area]
puts $handle [format "%-44s %12.0f um2" "macros" $synth_macro_area]
puts $handle [format "%-44s %12.0f um2" "core at [expr {round($target_utilization * 100)}]% utilization" $core_area]
puts $handle [format "%-44s %8.2f x %.2f um" "core (3:2)" $core_width $core_height]
puts $handle [format "%-44s %8.2f x %.2f um" "die" $die_width $die_height]
puts $handle [format "%-44s %12.2f um" "south strip" $tier_s]
puts $handle [format "%-44s %12.2f um" "lane channel" [expr {$tier_u - $tier_s - $single_height}]]
puts $handle [format "%-44s %12.2f um" "shared channel" [expr {$tier_n - $tier_u - $single_height}]]
puts $handle [format "%-44s %12.2f um" "lane column gap" $gap]
puts $handle [format "%-44s %12d" "ABC buffers removed" $abc_buffers]
close $handle

save_stage 2_floorplan
