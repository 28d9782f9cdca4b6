# nlc_coder_l3 revision 2 on the base's routed database: the planned spare
# connections, then a global route of the nets they touch. The detailed
# route is the timing ECO's own step (flow/nlc_coder_l3/eco_route.tcl).
source flow/nlc_coder_l3_eco1/setup.tcl
source flow/lib/flow.tcl
stage_start change

read_views [list $sram_single $sram_dual] {slow}
read_db $base_build/6_final.odb
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

global_route -start_incremental

# Planned connections
# Spares and their tie nets are don't-touch, so each is released for its
# own edit and held again after it.
set touched {}
set handle [open $build/change_edits.tcl]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set action [lindex $line 0]
    switch $action {
        net {
            set name [lindex $line 1]
            if {[$block findNet $name] ne "NULL"} {
                stage_fail "net $name already exists"
            }
            odb::dbNet_create $block $name
        }
        connect {
            lassign $line action inst_name pin net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                stage_fail "no cell $inst_name or net $net_name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                stage_fail "$inst_name has no pin $pin"
            }
            set old [$iterm getNet]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach changed [list $old $net] {
                if {$changed eq "NULL"} continue
                dict set touched [$changed getName] [$changed isDoNotTouch]
                $changed setDoNotTouch 0
            }
            if {$old ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            $inst setDoNotTouch $kept
        }
        default {
            stage_fail "unparsed plan line: $line"
        }
    }
}
close $handle
if {[dict size $touched] == 0} {
    stage_fail "the plan connects nothing"
}

# Wires of the touched nets go, and only those nets are routed again.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setDoNotTouch [dict get $touched $name]
}
puts "change: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/change.congestion.rpt

if {[llength [$block getInsts]] != $cells_before} {
    stage_fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
check_placement -verbose

write_db $build/5_eco_global.odb
close [open $build/eco_retry_nets.txt w]

# The touched nets are routed afresh, and those left with a driver alone get
# no wire, so the wire-loss check leaves them out.
set handle [open $build/eco_routed_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts [format "%s done in %.0f s" $::stage [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]]
