# nlc_coder timing ECO on the routed database: repair against the extracted
# parasitics, then reroute only the nets whose pins changed or moved
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl
source flow/nlc_coder/report.tcl
source flow/nlc_coder/names.tcl
source flow/nlc_coder/detail_route.tcl
source flow/nlc_coder/macro_diodes.tcl
stage_start eco

read_views [list $sram_single $sram_dual] {slow fast}
read_db $build/5_route.odb
rename_cells_like_nets
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
kit_wire_rc {slow fast}
set clock_route_layers Metal4-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $kit_dont_use
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics extracted in a session of their own, since extraction drops
# the router's patches from the database that this one writes
kit_read_spef $build/5_route {slow fast}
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
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental

# Slew, capacitance and fanout against the kit's limits, then setup and
# hold, on the corners' own extracted parasitics
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1

# The repair above reads extracted parasitics, and a net that it creates has
# none (EST-0027), so a new buffer can be left driving a long net. A second
# pass on placement estimates catches such nets.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15

# Scan chain heads
# Each scan input reaches the first flop of its chain through its port
# buffer alone, against the clock's full insertion, and the repair above
# reads the functional constraints only, so a head beside its pin misses
# hold in shift mode. Every head gets a delay cell in front of its SCD pin.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set heads 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    # The port's net and the nets behind its buffers
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SCD"} continue
            set flop [$iterm getInst]
            set delay [odb::dbInst_create $block $delay_master scan_head_delay_$heads]
            set delayed [odb::dbNet_create $block scan_head_$heads]
            $iterm disconnect
            $iterm connect $delayed
            [$delay findITerm A] connect $net
            [$delay findITerm X] connect $delayed
            $delay setLocation {*}[$flop getLocation]
            $delay setPlacementStatus PLACED
            puts "eco: delay cell before [$flop getName]/SCD"
            incr heads
        }
    }
}
if {$heads != [llength [get_ports scan_in*]]} {
    stage_fail "$heads chain heads found for [llength [get_ports scan_in*]] scan inputs"
}
protect_macro_pins
global_connect

# Resized cells are unlocked, since a wider cell overlapped its locked
# neighbours and legalization could move neither (DPL-0033). New and
# resized cells keep a site clear on each side: a hold buffer that abutted
# a scan flop left its SCD pin with no access point (DRT-1231).
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_macro_diodes $build/reports/eco.diodes.rpt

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

# Antennas are repaired only after the detailed route. On a database that
# holds detailed wires, repair_antennas takes those as its source (GRT-0121)
# and left global-route wires, through the gcell centres and off the grid,
# on 123 of the 124 nets rerouted on route-3. The detailed route met them as
# 5,606 violations.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Database for the detailed route, which eco_route.tcl runs in a session of
# its own
write_db $build/5_eco_global.odb
close [open $build/eco_retry_nets.txt w]
puts [format "%s done in %.0f s" $::stage [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]]
