# nlc_coder unit fences for global placement
# Each lane is fenced into its half of the lane channel, between its own two
# banks' pin edges, the shared units into the shared channel and the AHB
# slave into the south strip. Registers and macros belong to the unit that
# their names give. A gate joins a unit when every register and macro pin
# that it feeds belongs to that unit, and stays free otherwise. The fences
# are removed after global placement, so that legalization, the tree and the
# repairs place their buffers freely.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^lane\[(\d+)\]\.} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^(input_stage|line_buffer|rate|packer|output_fifo)\.} $name]} {
        return shared
    }
    if {[string match registers.* $name]} {
        return south
    }
    return ""
}

# Bands from the macro rows
set lane_edges {}
set lane_low [$core yMin]
set lane_high [$core yMax]
set shared_low [$core yMin]
set shared_high [$core yMax]
set south_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[regexp {^lane\[(\d+)\]\..*bank_o\.} $name -> lane]} {
        dict set lane_edges $lane [list [$box xMin] [$box xMax]]
        set lane_low [expr {max($lane_low, [$box yMax])}]
        set south_high [expr {min($south_high, [$box yMin])}]
    } elseif {[regexp {^lane\[\d+\]\..*bank_e\.} $name]} {
        set lane_high [expr {min($lane_high, [$box yMin])}]
        set shared_low [expr {max($shared_low, [$box yMax])}]
    } else {
        set shared_high [expr {min($shared_high, [$box yMin])}]
    }
}

# Each lane takes the channel from the middle of the gap on its west to the
# middle of the gap on its east, and the outer lanes run to the core's edges.
set boxes {}
set lanes [lsort -integer [dict keys $lane_edges]]
foreach lane $lanes {
    lassign [dict get $lane_edges $lane] x0 x1
    if {$lane == [lindex $lanes 0]} {
        set west [$core xMin]
    } else {
        set west [expr {([lindex [dict get $lane_edges [expr {$lane - 1}]] 1] + $x0) / 2}]
    }
    if {$lane == [lindex $lanes end]} {
        set east [$core xMax]
    } else {
        set east [expr {($x1 + [lindex [dict get $lane_edges [expr {$lane + 1}]] 0]) / 2}]
    }
    dict set boxes lane$lane [list $west $lane_low $east $lane_high]
}
dict set boxes shared [list [$core xMin] $shared_low [$core xMax] $shared_high]
dict set boxes south [list [$core xMin] [$core yMin] [$core xMax] $south_high]

# Registers and macros by name
set owners {}
set starts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm CLK] eq "NULL"} continue
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
        dict set owners [$inst getName] $unit
        lappend starts $inst $unit
    }
}

# Gates by the units of the registers and macro pins that they feed
set drivers {}
set queue $starts
while {[llength $queue]} {
    set next {}
    foreach {inst unit} $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set net_name [$net getName]
            if {![dict exists $drivers $net_name]} {
                set gate ""
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set master [[$driver getInst] getMaster]
                    if {![$master isBlock] && [$master findMTerm CLK] eq "NULL"} {
                        set gate [$driver getInst]
                    }
                }
                dict set drivers $net_name $gate
            }
            set source [dict get $drivers $net_name]
            if {$source eq ""} continue
            set name [$source getName]
            if {[dict exists $owners $name]} {
                set owner [dict get $owners $name]
                if {$owner eq $unit || $owner eq "mixed"} continue
                dict set owners $name mixed
            } else {
                dict set owners $name $unit
            }
            lappend next $source $unit
        }
    }
    set queue $next
}

# Fences
set members {}
dict for {name unit} $owners {
    if {$unit ne "mixed"} {
        dict lappend members $unit $name
    }
}
set free [expr {[llength [$block getInsts]] - [llength [concat {*}[dict values $members]]]}]
# The fences are inclusive, so that free cells may enter them.
dict for {unit box} $boxes {
    set region [odb::dbRegion_create $block fence_$unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region fence_$unit]
    set count 0
    foreach name [dict get $members $unit] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr count
    }
    set microns [lmap value $box {format %.1f [expr {$value / double([$block getDbUnitsPerMicron])}]}]
    puts "fence $unit: $count cells in $microns"
}
puts "cells in no fence: $free"
