# nlc_coder_l3 parasitics of the routed database, for the timing ECO
source flow/nlc_coder_l3/setup.tcl
source flow/lib/flow.tcl
source flow/nlc_coder/names.tcl
stage_start extract

read_views [list $sram_single $sram_dual] {slow}
read_db $build/5_route.odb
rename_cells_like_nets
kit_extract $build/5_route
puts [format "%s done in %.0f s" $::stage [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]]
