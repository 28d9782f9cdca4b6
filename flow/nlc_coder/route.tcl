# nlc_coder routing: global route, antenna repair, detailed route
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl
stage_start route

read_views [list $sram_single $sram_dual] {slow fast}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/route.congestion.rpt -verbose
write_db $build/5_1_global.odb

estimate_parasitics -global_routing
report_clock_slack $build/reports/groute.slack.rpt

# Antennas, then the detailed route
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
global_connect
detailed_placement
detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $grid_top_layer -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/route.antenna.rpt

save_stage 5_route
