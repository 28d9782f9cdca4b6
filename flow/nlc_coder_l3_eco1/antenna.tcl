# nlc_coder_l3 revision 2: antennas of the change's routed database
# A metal-only change may add no diode, so a net over the ratio gets
# jumpers (a hop to the layer above, near the gate) on its global route and
# is routed again, for at most three rounds. The fill stays in place.
source flow/nlc_coder_l3_eco1/setup.tcl
source flow/lib/flow.tcl
stage_start antenna

read_views [list $sram_single $sram_dual] {slow}
read_db $build/5_eco.odb
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build/reports/change_antenna_$round.rpt]
    if {$violations == 0} break
    puts "antenna round $round: $violations nets, jumpers only"
    repair_antennas $antenna_cell -jumper_only -iterations 5 -ratio_margin 30
    detailed_route -output_drc $build/reports/change_antenna_drc_$round.rpt -verbose 1
}
set violations [check_antennas -report_file $build/reports/change_antenna.rpt]
if {[llength [$block getInsts]] != $cells_before} {
    stage_fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
if {$violations > 0} {
    stage_fail "$violations nets over the antenna ratio after three rounds of jumpers"
}
save_stage 5_eco
