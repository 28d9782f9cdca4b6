# nlc_coder final database: fill, netlist and views for sign-off
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl
stage_start final

read_views [list $sram_single $sram_dual] {slow fast}
read_db $build/5_route.odb

# Fill cells only, since the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_verilog $build/6_final.v
write_def $build/6_final.def
save_stage 6_final
