# nlc_coder_l3 lane regions for global placement
# Each lane's logic sits between its own two banks, in a region as wide as
# the banks and bounded by their pin-edge keep-outs. The lane's four-cycle
# loop runs from the reconstructed sample through stage 0 to both banks'
# address pins and from their read data through stages 1 to 3 to the write
# data, so the whole lane stays in its column. Registers and macros belong to
# the lane that their names give. A gate joins a lane when every register and
# macro pin that it feeds belongs to that lane, because synthesis names the
# gates by number. The regions are inclusive, so that other cells may enter.
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round($macro_halo_pins * $dbu)}]

proc lane_of {name} {
    set name [string map {\\ {}} $name]
    if {![regexp {^core\.lane\[(\d+)\]\.} $name -> lane]} {
        return other
    }
    foreach pattern $::region_free {
        if {[string match $pattern $name]} {
            return free$lane
        }
    }
    return lane$lane
}

# Regions from each lane's bank O below and bank E above
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^core\.lane\[(\d+)\]\.coder\.bank_([eo])\.} [string map {\\ {}} [$inst getName]] -> lane bank]} {
        dict set banks lane$lane $bank [$inst getBBox]
    }
}
set boxes {}
dict for {lane pair} $banks {
    set lower [dict get $pair o]
    set upper [dict get $pair e]
    dict set boxes $lane [list [$lower xMin] [expr {[$lower yMax] + $keep_out}] \
        [$lower xMax] [expr {[$upper yMin] - $keep_out}]]
}
if {[dict size $boxes] != 3} {
    stage_fail "found [dict size $boxes] lanes' banks, expected 3"
}

# Registers and macros by name
set owners {}
set starts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm CLK] eq "NULL"} continue
    set unit [lane_of [$inst getName]]
    dict set owners [$inst getName] $unit
    lappend starts $inst $unit
}

# Gates by the owners of the registers and macro pins that they feed
set drivers {}
set queue $starts
if {!$region_gates} {
    set queue {}
}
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

# Regions
set members {}
dict for {name unit} $owners {
    dict lappend members $unit $name
}
dict for {lane box} $boxes {
    set region [odb::dbRegion_create $block region_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region region_$lane]
    set count 0
    set area 0.0
    foreach name [dict get $members $lane] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        $group addInst $inst
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    lassign $box x0 y0 x1 y1
    set region_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    puts [format "region %s: %d cells, %.0f um2 in %.1f x %.1f um (%.0f%%)" $lane $count $area \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {100.0 * $area / $region_area}]]
}
