# nlc_coder clock trees, then setup and hold repair against the propagated clocks
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl
stage_start cts

read_views [list $sram_single $sram_dual] {slow fast}
read_db $build/3_place.odb
read_constraints $sdc_func
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most
# eight sinks and the buffers are the larger ones.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels
global_connect
detailed_placement
write_db $build/4_1_tree.odb

# Port budgets follow the tree: the constraints are read again now that
# at_mean_arrival finds the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_constraints
report_clock_slack $build/reports/cts.slack.rpt
report_clock_skew > $build/reports/cts.skew.rpt
report_clock_latency > $build/reports/cts.latency.rpt
set timing $build/reports/cts.timing.rpt
file delete $timing
foreach clock [sta::sort_by_name [all_clocks]] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 \
        -fields {slew cap fanout} -digits 3 -corner slow >> $timing
    report_checks -path_delay min -path_group [get_name $clock] -group_path_count 5 \
        -digits 3 -corner fast >> $timing
}
report_design_area

save_stage 4_cts
