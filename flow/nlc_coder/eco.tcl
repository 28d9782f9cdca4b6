# nlc_coder timing ECO on the routed database: repair against the extracted
# parasitics, then reroute only the nets whose pins changed or moved
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl
source flow/nlc_coder/report.tcl
source flow/nlc_coder/names.tcl
stage_start eco

read_views [list $sram_single $sram_dual] {slow fast}
read_db $build/5_route.odb
rename_cells_like_nets
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $kit_rc_script
set clock_route_layers Metal4-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $kit_dont_use
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics extracted in a session of their own, since extraction drops
# the router's patches from the database that this one writes
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
report_corner_slack $build/reports/eco_before.corners.rpt

# Pins and places of every net before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getOrigin]
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}

# Repair, with fill out of the way. Cells already placed are locked, so
# that only new and resized cells move: a moved cell took the pin access of
# an untouched net's pin in the first try (DRT-1231).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# Clock nets over the fanout limit
# The tree builder left a few tree roots driving 16 sinks. Each such net's
# loads are split, by position, into groups of eight behind buffers of
# their own.
set tree_fanout 8
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $tree_fanout} continue
    set loads [lsort -integer -index 1 $loads]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first $tree_fanout} {
        set members [lrange $loads $first [expr {$first + $tree_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            incr sum_x $x
            incr sum_y $y
        }
        set name [$net getName]_split_$group
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        foreach member $members {
            [lindex $member 0] connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr group
    }
    puts "eco: [$net getName] split into $group groups of at most $tree_fanout"
    incr split
}
puts "eco: $split clock nets split"

# Slew, capacitance and fanout against the kit's limits, then setup and
# hold. Sign-off reads the slow corner with 1.12 times the extracted
# capacitance and the fast one with 0.88 times, so both repairs keep a
# margin of 0.1 ns over the nominal extraction read here.
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
# New cells keep a site clear on each side: a hold buffer that abutted a
# scan flop left its SCD pin with no access point (DRT-1231).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets go, and only those nets are routed again.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
# The router computes pin access against the wires that stay, and gave up
# on two scan data pins whose nets were untouched (DRT-1231). Those pins'
# nets lose their wires too and the route is tried again, up to three times.
proc route_with_retries {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0} {
            error $message
        }
        global_route -start_incremental
        # The log gives the database's own names, brackets escaped.
        foreach {match pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "eco: rerouting [$net getName] for $pin"
            }
        }
        # Without a report file this call wrote its report under a garbled name.
        global_route -end_incremental -congestion_report_file $::build/reports/eco.congestion_retry.rpt
    }
    error "detailed route failed three times"
}
route_with_retries $build/reports/eco.drc.rpt
check_antennas -report_file $build/reports/eco.antenna.rpt

save_stage 5_eco
