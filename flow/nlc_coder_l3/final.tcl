# nlc_coder_l3 final database, netlist, parasitics and timing at both corners
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/nlc_coder_l3/setup.tcl"}]
source flow/lib/flow.tcl
source flow/nlc_coder/report.tcl
source flow/nlc_coder/names.tcl
stage_start final

# The routed database, or the timing ECO's when the Makefile runs one
set routed $build/5_route.odb
if {[info exists ::env(ROUTED_DATABASE)]} {
    set routed $::env(ROUTED_DATABASE)
}
read_views [list $sram_single $sram_dual] {slow fast}
read_db $routed
global_connect

rename_cells_like_nets

# The database and the DEF are written ahead of the extraction, which drops
# the router's patches.
write_verilog -remove_cells $fill_cells $build/6_final.v
write_def $build/6_final.def
write_db $build/6_final.odb

# Parasitics, one SPEF for each corner
kit_extract $build/6_final

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
kit_read_spef $build/6_final {slow fast}
check_constraints
report_clock_slack $build/reports/final.slack.rpt
report_corner_slack $build/reports/final.corners.rpt
report_worst_paths $build/reports/final.timing.rpt
report_design_area

puts [format "%s done in %.0f s" $::stage [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]]
