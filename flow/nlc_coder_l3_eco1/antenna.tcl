# nlc_coder_l3 revision 2: antennas of the change's routed database
#
# A metal-only change may add no diode. The change's long nets reach small
# spare gates, and on the first route four were over the ratio (up to 574
# against 200), on a Metal4 piece joined to its driver only through Metal5.
# Jumpers from the global router left all four, and nets kept on Metal2 and
# Metal3 gave eight. A gate over the ratio therefore gets the inputs of
# unused spare gates beside it on its net, which adds gate area without a
# cell. Those spares' outputs stay open, so nothing else changes.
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
set ratio_limit 200.0
set ratio_target 170.0

# Gate area of each input pin, from the cells' LEF
set gate_areas {}
set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> lef_pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> value]} {
        dict set gate_areas $macro/$lef_pin $value
    }
}
close $handle

proc gate_area {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::gate_areas $key]} {
        stage_fail "no gate area for $key"
    }
    return [dict get $::gate_areas $key]
}

# Gates over the ratio, from a check_antennas report: {net instance pin ratio}
proc antenna_pins {report} {
    set pins {}
    set handle [open $report]
    set net ""
    set pin ""
    set ratio 0.0
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio
        if {[string match "*(Cumulative area) (VIOLATED)*" $line]} {
            set key [list $net $pin]
            if {![dict exists $pins $key] || [dict get $pins $key] < $ratio} {
                dict set pins $key $ratio
            }
        }
    }
    close $handle
    return $pins
}

# Unused spare gates: every input on its group's tie net, output open
proc unused_spare_inputs {} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_[sc]\d+_r\d+)_(xor2|mux2|buf4|oai21|aoi21)$} $name -> group kind]} continue
        set free 1
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    set free 0
                }
            } elseif {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
                set free 0
            } else {
                lappend pins $iterm
            }
        }
        if {$free} {
            lappend inputs [list $inst $pins]
        }
    }
    return $inputs
}

# Loads of a net, against the kit's fanout limit of 8
set fanout_limit 8

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

for {set round 1} {$round <= 3} {incr round} {
    set report $build/reports/change_antenna_$round.rpt
    set violations [check_antennas -report_file $report]
    if {$violations == 0} break
    set pins [antenna_pins $report]
    if {[dict size $pins] == 0} {
        stage_fail "$violations antenna nets, but no violated pin read from $report"
    }
    puts "antenna round $round: $violations nets, [dict size $pins] gates over the ratio"

    global_route -start_incremental
    set touched {}
    set spares [unused_spare_inputs]
    foreach key [lsort [dict keys $pins]] {
        lassign $key net_name pin_name
        set ratio [dict get $pins $key]
        set net [$block findNet $net_name]
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            stage_fail "antenna pin $pin_name on $net_name not found"
        }
        set area [gate_area [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]]
        set needed [expr {$area * ($ratio / $ratio_target - 1.0)}]
        lassign [$inst getLocation] x y

        # Nearest unused spares first, one input at a time, the largest gate
        # first, until the area is enough or the net has its fanout limit.
        # A spare that gave an input is taken out of the pool, so that its
        # other inputs stay on the tie net.
        set order [lsort -real -index 0 [lmap entry $spares {
            lassign [[lindex $entry 0] getLocation] spare_x spare_y
            list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $entry
        }]]
        set added 0.0
        foreach candidate $order {
            if {$added >= $needed || [load_count $net] >= $fanout_limit} break
            lassign [lindex $candidate 1] spare inputs
            set spares [lsearch -all -inline -not -exact $spares [lindex $candidate 1]]
            set inputs [lsort -decreasing -command {apply {{a b} {
                expr {[gate_area $a] < [gate_area $b] ? -1 : ([gate_area $a] > [gate_area $b] ? 1 : 0)}
            }}} $inputs]
            $spare setDoNotTouch 0
            set names {}
            foreach iterm $inputs {
                if {$added >= $needed || [load_count $net] >= $fanout_limit} break
                set tie [$iterm getNet]
                $tie setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $tie setDoNotTouch 1
                dict set touched [$tie getName] 1
                set added [expr {$added + [gate_area $iterm]}]
                lappend names [[$iterm getMTerm] getName]
            }
            $spare setDoNotTouch 1
            puts "antenna: $pin_name ratio $ratio, [$spare getName] inputs $names added, [load_count $net] loads"
        }
        if {$added < $needed} {
            stage_fail "no unused spare left for $pin_name within the fanout limit of $fanout_limit"
        }
        dict set touched $net_name 1
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        set dont_touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net setDoNotTouch $dont_touch
    }
    global_route -end_incremental -congestion_report_file $build/reports/change_antenna_congestion_$round.rpt
    set handle [open $build/eco_routed_nets.txt a]
    puts $handle [join [dict keys $touched] \n]
    close $handle
    # The router rewrites every net under a non-default rule that it finds
    # routed, and a first run here left the clk_core stub from the pin to
    # the trunk's first buffer open. Those nets are routed again on their
    # own guides, as in the ECO route.
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $build/reports/change_antenna_drc_$round.rpt -verbose 1
}
set violations [check_antennas -report_file $build/reports/change_antenna.rpt]
if {[llength [$block getInsts]] != $cells_before} {
    stage_fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
if {$violations > 0} {
    stage_fail "$violations nets over the antenna ratio after three rounds"
}
save_stage 5_eco
