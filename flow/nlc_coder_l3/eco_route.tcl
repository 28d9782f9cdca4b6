# nlc_coder_l3 timing ECO, detailed route of the repaired database
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/nlc_coder_l3/setup.tcl"}]
source flow/lib/flow.tcl
source flow/nlc_coder/detail_route.tcl
stage_start eco_route

read_views [list $sram_single $sram_dual] {slow}
read_db $build/5_eco_global.odb
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets from the retry file
# They lose their wires and keep their global route guides, since none of
# their pins moved.
set block [ord::get_db_block]
set retry_file $build/eco_retry_nets.txt
set handle [open $retry_file]
set retry_nets [split [string trim [read $handle]] \n]
close $handle
foreach name $retry_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        puts "eco: rerouting $name"
    }
}

# Nets under a non-default rule
# The router rewrites every such net that it finds routed, and on the first
# ECO it cut three of the clk_core trunk's nets open: clock_trunk_0 lost
# 470 um of Metal5 and clk_core its stub to the pin, with no violation
# reported. These nets (the trunk and the tree's upper levels) lose their
# wires here and are routed again on their own guides, as the route stage
# did.
set rule_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rule_nets
    }
}
puts "eco: $rule_nets nets under a non-default rule routed again"

# Nets left without wires, listed for the check after the route
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "eco: [llength $unrouted] nets to route"
set handle [open $build/eco_routed_nets.txt a]
puts $handle [join $unrouted \n]
close $handle

# A pin without access point ends the attempt with exit code 3, after its
# net is added to the retry file. The next attempt starts in a new session
# from the saved database, so that it never starts from what a stopped route
# left behind (on route-3 a retry in the same session ended with 5,611
# violations). A net that this attempt routed from the start would fail the
# same way again, so it stops the ECO.
proc route_or_exit {drc_report} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set nets [nets_without_access $log]
    if {[llength $nets] == 0} {
        error $message
    }
    set added 0
    set handle [open $::retry_file a]
    foreach net $nets {
        if {[$net getName] in $::unrouted} continue
        puts $handle [$net getName]
        puts "eco: [$net getName] is rerouted in the next attempt"
        incr added
    }
    close $handle
    if {$added == 0} {
        error "pins without access point on nets that had no wires: [join [lmap net $nets {$net getName}]]"
    }
    exit 3
}

# Detailed route and antennas
# A metal-only change may add no diode, so its antennas are only reported,
# and sign-off judges them.
if {[llength $unrouted] > 0} {
    route_or_exit $build/reports/eco.drc.rpt
    if {[info exists metal_only] && $metal_only} {
        puts "eco: [check_antennas -report_file $build/reports/eco.antenna.rpt] antenna nets"
    } else {
        repair_routed_antennas $build/reports/eco.antenna.rpt $build/reports/eco.drc.rpt route_or_exit
    }
}

save_stage 5_eco
