# Holds a placed block to its floorplan, scan and flow settings
#
#   openroad -no_init -exit scripts/check_placed.tcl           (build/nlc_coder/3_place.odb)
#   CHECK_ODB=other.odb openroad -no_init -exit scripts/check_placed.tcl
#   FLOW_SETUP=flow/nlc_coder_l3/setup.tcl openroad -no_init -exit scripts/check_placed.tcl
set setup flow/nlc_coder/setup.tcl
if {[info exists ::env(FLOW_SETUP)]} {
    set setup $::env(FLOW_SETUP)
}
source $setup
source flow/lib/kit.tcl

set odb $build/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
if {![file isfile $odb]} {
    puts "CHECK FAIL: no database $odb"
    exit 1
}
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef [kit_macro_view $sram_single lef]
read_lef [kit_macro_view $sram_dual lef]
read_db $odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set passes 0

proc fail {what} {
    incr ::failures
    puts "FAIL $what"
}
proc pass {what} {
    incr ::passes
    puts "ok   $what"
}
proc layer_name {shape} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} {
        return ""
    }
    return [$layer getName]
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) > 0.01} {
    fail [format "core is %.1f x %.1f um, %.3f:1 against %.3f:1" $core_width $core_height $ratio $aspect_ratio]
} else {
    pass [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $ratio]
}
if {[llength [$die getPoints]] > 4} {
    fail "die is not a rectangle"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
        lappend plain_flops $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# Before the tree the cells lack the allowance for tree and repairs, so the
# placed design must sit at or below the target and within 5 points of it.
if {$utilization > $target_utilization || $utilization < $target_utilization - 0.05} {
    fail [format "utilization %.1f%% against the target %.1f%% (at most, and within 5 points before the tree)" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), target %.1f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target_utilization}]]
}

# Macro tiers and orientations, two banks for each lane and three in tier N
# A derivative's core sits one level down (core.lane[2]...), so names match
# at any depth. The lanes are counted from every instance, so that a lane
# without its banks still counts.
set lane_numbers {}
foreach inst [$block getInsts] {
    if {[regexp {(?:^|\.)lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
        dict set lane_numbers $lane 1
    }
}
set lanes [dict size $lane_numbers]
set expected [expr {2 * $lanes + 3}]
if {$lanes < 2 || [llength $macros] != $expected} {
    fail "[llength $macros] macros for $lanes lanes, expected $expected"
}
set tier_rows {}
set columns {}
set column_ends {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[regexp {(?:^|\.)lane\[(\d+)\]\..*bank_o\.} $name -> lane]} {
        set tier S
        set want MX
        dict set columns $lane O [$box xMin]
        dict set column_ends $lane [$box xMax]
    } elseif {[regexp {(?:^|\.)lane\[(\d+)\]\..*bank_e\.} $name -> lane]} {
        set tier U
        set want R0
        dict set columns $lane E [$box xMin]
    } elseif {[regexp {(?:^|\.)(line_buffer|output_fifo)\.} $name]} {
        set tier N
        set want R0
    } else {
        fail "macro $name belongs to no tier"
        continue
    }
    if {$orient ne $want} {
        fail "macro $name is $orient, tier $tier wants $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    dict lappend tier_rows $tier [list [$box yMin] [$box yMax] $name]
}
set bounds {}
foreach tier {S U N} {
    if {![dict exists $tier_rows $tier]} {
        fail "tier $tier is empty"
        continue
    }
    set rows [dict get $tier_rows $tier]
    set bottoms [lsort -unique [lmap row $rows {lindex $row 0}]]
    if {[llength $bottoms] != 1} {
        fail "tier $tier macros are not in one row"
    }
    dict set bounds $tier [list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]]
}
if {[dict size $bounds] == 3} {
    lassign [dict get $bounds S] s0 s1
    lassign [dict get $bounds U] u0 u1
    lassign [dict get $bounds N] n0 n1
    if {!($s1 < $u0 && $u1 < $n0)} {
        fail "tiers are not stacked S, U, N from south to north"
    } elseif {$n1 != [$core yMax]} {
        fail "tier N is not flush with the core's north edge"
    } else {
        pass [format "tiers S, U, N at %.1f, %.1f, %.1f um; channels %.1f (south), %.1f (lanes), %.1f (shared) um" \
            [um $s0] [um $u0] [um $n0] [um [expr {$s0 - [$core yMin]}]] [um [expr {$u0 - $s1}]] [um [expr {$n0 - $u1}]]]
    }
}
set column_faults 0
dict for {lane sides} $columns {
    if {![dict exists $sides E] || ![dict exists $sides O] || [dict get $sides E] != [dict get $sides O]} {
        fail "lane $lane's banks E and O do not share a column"
        incr column_faults
    }
}

# Lane columns side by side, lane 0 westmost
set previous ""
foreach lane [lsort -integer [dict keys $column_ends]] {
    if {$previous ne "" && [dict get $columns $lane O] < [dict get $column_ends $previous]} {
        fail "lane $lane's column does not stand east of lane $previous's"
        incr column_faults
    }
    set previous $lane
}
if {[dict size $columns] == $lanes && $column_faults == 0} {
    pass "[llength $macros] macros, $lanes lane columns from west to east, each lane's bank E above its bank O, orientations MX (S) and R0 (U, N)"
}

# Keep-outs: no cell within the halo, nor in the wider band at a pin edge
set keepout_faults 0
set halo [expr {round($macro_halo * $dbu)}]
set pin_band [expr {round($macro_halo_pins * $dbu)}]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {[$inst getOrient] eq "MX"} {
        set y1 [expr {[$box yMax] + $pin_band}]
    } else {
        set y0 [expr {[$box yMin] - $pin_band}]
    }
    lappend zones [list $x0 $y0 $x1 $y1 [$inst getName]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1 macro
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr keepout_faults
            if {$keepout_faults <= 5} {
                fail "cell [$inst getName] lies in the keep-out of $macro"
            }
        }
    }
}
if {$keepout_faults == 0} {
    pass "no cell within $macro_halo um of a macro, nor $macro_halo_pins um of its pin edge"
} elseif {$keepout_faults > 5} {
    fail "[expr {$keepout_faults - 5}] more cells in keep-outs"
}

# Pin sides
set edge_of {}
foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                dict set edge_of [$bterm getName] $edge
            }
        }
    }
}
set pin_faults 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr supply_pins
                if {[layer_name $box] ne $grid_top_layer} {
                    incr pin_faults
                    fail "supply pin $name on [layer_name $box]"
                }
            }
        }
        continue
    }
    if {![dict exists $edge_of $name]} {
        incr pin_faults
        fail "port $name has no edge in the settings"
        continue
    }
    set want [dict get $edge_of $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        incr pin_faults
        fail "port $name is not placed"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$want ni $sides} {
        incr pin_faults
        if {$pin_faults <= 5} {
            fail "port $name is on [expr {[llength $sides] ? [join $sides] : {no edge}}], not $want"
        }
    }
}
if {$pin_faults == 0} {
    pass "[dict size $edge_of] signal ports on their edges, $supply_pins supply pin shapes on $grid_top_layer"
}

# Layers: routing within Metal1 to TopMetal1, nothing on TopMetal2
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach {what range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {$low ni $allowed || $high ni $allowed} {
        fail "$what routing layers $range leave Metal1 to TopMetal1"
    }
}
set top_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[layer_name $box] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }

    # A routed wire is read step by step, since dbWire has no list of shapes.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[layer_name $box] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "TopMetal2"} {
        foreach grid [$block getTrackGrids] {
            if {[[$grid getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
if {$top_shapes > 0} {
    fail "$top_shapes shapes or track grids on TopMetal2"
} else {
    pass "routing layers $signal_layers (signal) and $clock_layers (clock), nothing on TopMetal2"
}

# Scan: every flop a scan flop, in the planned chains
if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flops are not scan flops, first [[lindex $plain_flops 0] getName]"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            return [clock_port [$inst findITerm CLK]]
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            return [clock_port [$inst findITerm A]]
        }
    }
    return ""
}

# The scan flop that a net feeds through SCD, through buffers, inverters and
# the delay cells of hold repair
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [next_in_chain [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chained {}
set chain_faults 0
set lengths {}
foreach {chain clock} $scan_chains {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while {1} {
        set flop [next_in_chain $net]
        if {$flop eq ""} break
        if {[dict exists $chained [$flop getName]]} {
            fail "chain $chain meets [$flop getName] twice"
            incr chain_faults
            break
        }
        dict set chained [$flop getName] $chain
        set owner [clock_port [$flop findITerm CLK]]
        if {$owner ne $clock} {
            incr chain_faults
            if {$chain_faults <= 5} {
                fail "chain $chain ($clock) holds [$flop getName] of $owner"
            }
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    lappend lengths $length
    if {$length == 0} {
        fail "chain $chain is empty or not stitched"
        incr chain_faults
        continue
    }
    if {![reaches_port $net scan_out\[$chain\]]} {
        fail "chain $chain does not end on scan_out\[$chain\]"
        incr chain_faults
    }
    if {[string match $scan_no_tail [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
        incr chain_faults
    }
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
if {$unchained != 0} {
    fail "$unchained scan flops are in no chain"
    incr chain_faults
}
if {$chain_faults == 0} {
    pass "[dict size $chained] scan flops in [llength $lengths] chains of [join $lengths {, }], each inside its clock domain"
}

puts "$passes passed, $failures failed"
if {$failures > 0} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
