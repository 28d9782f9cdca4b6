# nlc_coder placement: global placement, scan chains, repair, detailed placement
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl
source flow/nlc_coder/scan.tcl
stage_start place

read_views [list $sram_single $sram_dual]
read_db $build/2_floorplan.odb
read_constraints $sdc_func
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use

# Global placement, first without the pins, which then move to their cells
global_placement -skip_io -density $place_density
source flow/nlc_coder/pins.tcl
global_placement -density $place_density -routability_driven -timing_driven
write_db $build/3_1_global.odb

# Scan chains by location
stitch_scan_chains $build/reports/scan_chains.rpt

# Port buffers and electrical repair
# buffer_ports and repair_design leave nets under case analysis alone, and
# scan_en, scan_mode and scan_in are constant in this mode, so their case
# analysis is lifted for the repair and set again after it. scan_en alone
# drives every scan flop and clock gate.
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design
global_connect
set_case_analysis 0 $test_inputs
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
check_constraints
report_clock_slack $build/reports/place.slack.rpt
set timing $build/reports/place.timing.rpt
file delete $timing
foreach clock [sta::sort_by_name [all_clocks]] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 \
        -fields {slew cap fanout} -digits 3 >> $timing
}
report_design_area

write_def $build/3_place.def
save_stage 3_place
