# Spare groups for metal-only changes, created after global placement
#
# A group stands in every 250 um tile of the core that holds logic, at the
# logic cell nearest the tile's centre of logic. Its gates and tie cells are
# don't-touch, so that no repair resizes or removes them. Its flops are not,
# because the tree builder stops on a don't-touch sink (ODB-0370). Each flop
# is a sink of the clock that most registers of its tile use, and the chain
# stitching puts it in a chain of that clock. In the south band, which holds
# the fabric registers and the core side of the crossings, a group has one
# clk_core and one clk_fabric flop.

set spare_pitch 250.0
set spare_min_cells 40
set spare_kinds {
    flop_a  sg13g2_sdfrbpq_1
    flop_b  sg13g2_sdfrbpq_1
    nand2_a sg13g2_nand2_1
    nand2_b sg13g2_nand2_1
    nor2_a  sg13g2_nor2_1
    nor2_b  sg13g2_nor2_1
    inv_a   sg13g2_inv_1
    inv_b   sg13g2_inv_1
    mux2    sg13g2_mux2_1
    xor2    sg13g2_xor2_1
    aoi21   sg13g2_a21oi_1
    oai21   sg13g2_o21ai_1
    buf4    sg13g2_buf_4
    tielo   sg13g2_tielo
    tiehi   sg13g2_tiehi
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# South band, up to the top of the lowest macro row
# Its logic fills one column gap of about 180 x 400 um, where a 250 um grid
# would leave two groups, so the band's grid is halved.
set lowest [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
    }
}
set south_top $lowest
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $lowest} {
        set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
    }
}

# Logic cells and register clocks by tile
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock {}
    if {[$master findMTerm CLK] ne "NULL" && [$master getName] ne $clock_gate_cell} {
        set clock [clock_source [$inst findITerm CLK]]
    }
    if {$y < $south_top} {
        set tile [list s [expr {2 * ($x - $core_x) / $pitch}] [expr {2 * ($y - $core_y) / $pitch}]]
    } else {
        set tile [list c [expr {($x - $core_x) / $pitch}] [expr {($y - $core_y) / $pitch}]]
    }
    dict lappend tiles $tile [list $x $y $clock]
}

proc spare_net {block name} {
    set net [odb::dbNet_create $block $name]
    return $net
}

proc spare_connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set groups 0
set kept {}
set kept_nets {}
set report [open $build/reports/spare_groups.rpt w]
puts $report [format "%-14s %10s %10s %-10s %-10s %6s" group x_um y_um flop_a flop_b cells]
foreach tile [lsort -dictionary [dict keys $tiles]] {
    set cells [dict get $tiles $tile]
    lassign $tile band column row
    if {$band eq "s"} {
        set minimum [expr {$spare_min_cells / 4}]
    } else {
        set minimum $spare_min_cells
    }
    if {[llength $cells] < $minimum} continue

    # Anchor: the logic cell nearest the tile's centre of logic
    set sum_x 0
    set sum_y 0
    set votes {}
    foreach cell $cells {
        lassign $cell x y clock
        incr sum_x $x
        incr sum_y $y
        if {$clock ne ""} {
            dict incr votes $clock
        }
    }
    set mean_x [expr {$sum_x / [llength $cells]}]
    set mean_y [expr {$sum_y / [llength $cells]}]
    set best {}
    set best_distance inf
    foreach cell $cells {
        lassign $cell x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y]
        }
    }
    lassign $best anchor_x anchor_y

    # Clocks of the two flops
    set majority clk_core
    set most 0
    foreach clock [lsort [dict keys $votes]] {
        if {[dict get $votes $clock] > $most} {
            set most [dict get $votes $clock]
            set majority $clock
        }
    }
    if {$band eq "s"} {
        set flop_clocks [list clk_core clk_fabric]
    } else {
        set flop_clocks [list $majority $majority]
    }

    # Cells, flops in one row and gates in the row above
    set group [format "spare_%s%02d_r%02d" $band $column $row]
    set low [spare_net $block ${group}_lo]
    set high [spare_net $block ${group}_hi]
    set flop_x $anchor_x
    set gate_x $anchor_x
    foreach {kind master_name} $spare_kinds {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${group}_$kind]
        set width [$master getWidth]
        if {[string match flop_* $kind]} {
            $inst setLocation $flop_x $anchor_y
            incr flop_x $width
            set clock [lindex $flop_clocks [expr {$kind eq "flop_a" ? 0 : 1}]]
            spare_connect $inst CLK [[$block findBTerm $clock] getNet]
            spare_connect $inst D $low
            spare_connect $inst RESET_B $high
            spare_connect $inst SCE $scan_enable
            spare_connect $inst Q [spare_net $block ${group}_${kind}_q]
        } else {
            $inst setLocation $gate_x [expr {$anchor_y + [$master getHeight]}]
            incr gate_x $width
            switch -glob $kind {
                tielo {spare_connect $inst L_LO $low}
                tiehi {spare_connect $inst L_HI $high}
                default {
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                            spare_connect $inst [$mterm getName] $low
                        }
                    }
                }
            }
            lappend kept $inst
        }
        $inst setPlacementStatus PLACED
    }
    lappend kept_nets $low $high
    incr groups
    puts $report [format "%-14s %10.1f %10.1f %-10s %-10s %6d" $group [expr {double($anchor_x) / $dbu}] \
        [expr {double($anchor_y) / $dbu}] {*}$flop_clocks [llength $cells]]
}
close $report

# Supplies first, since global_connect skips a don't-touch cell
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "spare groups: $groups"
if {$groups == 0} {
    error "spares: no tile holds $spare_min_cells logic cells"
}
