# nlc_coder routing: global route, antenna repair, fill, detailed route
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl
source flow/nlc_coder/report.tcl
source flow/nlc_coder/detail_route.tcl
source flow/nlc_coder/macro_diodes.tcl
stage_start route

read_views [list $sram_single $sram_dual] {slow fast}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
kit_wire_rc {slow fast}
set clock_route_layers Metal4-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# Clock trunk rule
# Nets of the tree that drive only other tree buffers get twice the spacing
# on every layer, so the trunk sees less coupling. Leaf nets keep the default
# rule, since their pins sit in crowded rows.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![string match clkbuf_* [[$iterm getInst] getName]]} {
            set trunk 0
        }
    }
    if {$trunk && $loads > 0} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "clock trunk rule on $trunk_nets nets"

# Diodes at the SRAMs
protect_macro_pins
global_connect
detailed_placement
check_placement -verbose

# Global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/route.congestion.rpt -verbose
write_db $build/5_1_global.odb

estimate_parasitics -global_routing
report_clock_slack $build/reports/groute.slack.rpt
report_corner_slack $build/reports/groute.corners.rpt
report_worst_paths $build/reports/groute.timing.rpt

# Electrical repair on the routed estimate
# Sign-off failed slew, capacitance and fanout at pins that the placement
# estimate had passed (the line banks' A_DOUT up to 90 fF against 64). The
# repair is done again here against the global route, with margins, and
# the cells it adds are placed and routed incrementally. Timing is not
# repaired here: a hold repair on this estimate had not finished its first
# iteration after 9 minutes, and a setup repair not its first pass.
set_dont_use $kit_dont_use
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
protect_macro_pins
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route.congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack $build/reports/groute_repair.corners.rpt

report_macro_diodes $build/reports/route.diodes.rpt

# Antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_antennas -report_file $build/reports/groute.antenna.rpt
global_connect

# Fill goes in ahead of the detailed route, where it routes clean. Plain fill
# cells only, since the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Detailed route
route_with_retries $build/reports/route.drc.rpt

# Antennas left by the detailed route
# The repair at global route left 7 nets over the ratio once the wires were
# drawn (route-1).
repair_routed_antennas $build/reports/route.antenna.rpt $build/reports/route.drc.rpt

save_stage 5_route
