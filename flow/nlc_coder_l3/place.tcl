# nlc_coder_l3 placement: lane regions, global placement, scan chains, repair,
# detailed placement
source flow/nlc_coder_l3/setup.tcl
source flow/lib/flow.tcl
source flow/nlc_coder/scan.tcl
stage_start place

read_views [list $sram_single $sram_dual]
read_db $build/2_floorplan.odb
read_constraints $sdc_func
kit_wire_rc slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use

# Global placement in the lane regions, first without the pins, which then
# move to their cells
set block [ord::get_db_block]
source flow/nlc_coder_l3/regions.tcl

# The pin-edge keep-outs leave for global placement and come back before
# legalization. The placer counts every placement blockage of the core as
# fixed area inside each region (170,807 um2 in each lane's 386,702 um2), then
# raises the region's density to 0.75 and spreads its cells evenly.
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -skip_io -density $place_density
source flow/nlc_coder_l3/pins.tcl
# Nets of more than 64 pins are left to the repair after global placement.
# With the units fenced, the resizer inside timing-driven placement stopped
# on one of them, the reset of the register strip (RSZ-2008), and the
# placement without fences was measured with the same setting.
set wide_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] > 64} {
        $net setDoNotTouch 1
        lappend wide_nets $net
    }
}
global_placement -density $place_density -routability_driven -timing_driven
foreach net $wide_nets {
    $net setDoNotTouch 0
}
# The regions hold only during global placement, so that legalization, the
# tree and the repairs place their buffers freely.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach box $keep_outs {
    odb::dbBlockage_create $block {*}$box
}

# Read capture at the pins
# The read data registers of every bank and of the FIFO go under their pins,
# past the pin-edge keep-out, ahead of legalization, with the one or two
# gates in front of a register where the data pass them. For the context
# banks these are the lane's stage 1 registers, inside the lane's region.
# Placed by their fanout, line bank B's capture registers in nlc_coder sat up
# to 300 um west of their pins and broke the macro's 64 fF output limit, and
# the FIFO's B_DOUT[9], whose register sits behind such a gate, reached 80 fF.
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc place_at_pin {cell macro pin_x row} {
    set box [$macro getBBox]
    set master [$cell getMaster]
    set keep_out [expr {round($::macro_halo_pins * $::dbu)}]
    set height [$master getHeight]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $keep_out + $row * $height}]
    } else {
        set y [expr {[$box yMin] - $keep_out - ($row + 1) * $height}]
    }
    $cell setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
}

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_x [lindex [$iterm getAvgXY] end-1]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue

            # Gates with a single load, up to two deep, lead to the register
            set chain {}
            set cell [$load getInst]
            while {![is_register $cell] && [llength $chain] < 2} {
                lappend chain $cell
                set next_loads {}
                foreach output [$cell getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach next [[$output getNet] getITerms] {
                        if {[$next isInputSignal]} {
                            lappend next_loads [$next getInst]
                        }
                    }
                }
                if {[llength $next_loads] != 1} break
                set cell [lindex $next_loads 0]
            }
            if {![is_register $cell]} continue
            lappend chain $cell
            set row 0
            foreach member $chain {
                place_at_pin $member $macro $pin_x $row
                incr row
                incr moved
            }
        }
    }
}
puts "read capture cells at their pins: $moved"

# Spare groups
source flow/nlc_coder_l3/spares.tcl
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

# Spares are fixed where detailed placement put them, and every later
# stage is checked against this list.
set handle [open $build/spares_placed.tsv w]
puts $handle "instance\tmaster\tx\ty\torient"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
}
close $handle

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
