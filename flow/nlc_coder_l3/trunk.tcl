# nlc_coder_l3 clk_core trunk from the clock pin to the tree's root
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet clk_core]
set bterm [$block findBTerm clk_core]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x [$pin_box xMax]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The root's inputs, all of which the trunk's last buffer drives
set loads {}
set sum_x 0
set sum_y 0
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads $iterm
    incr sum_x $x
    incr sum_y $y
}
if {[llength $loads] == 0} {
    stage_fail "clk_core drives nothing after the tree"
}
set root_x [expr {$sum_x / [llength $loads]}]
set root_y [expr {$sum_y / [llength $loads]}]

# Buffer positions along the route, east then south or north
set run_x [expr {abs($root_x - $pin_x)}]
set run_y [expr {abs($root_y - $pin_y)}]
set length [expr {$run_x + $run_y}]
set segment [expr {round($cts_trunk_segment * $dbu)}]
set first [expr {round($cts_trunk_first * $dbu)}]
set positions {}
for {set along $first} {$along < $length} {incr along $segment} {
    if {$along <= $run_x} {
        lappend positions [list [expr {$pin_x + $along}] $pin_y]
    } else {
        set step [expr {$root_y > $pin_y ? 1 : -1}]
        lappend positions [list $root_x [expr {$pin_y + $step * ($along - $run_x)}]]
    }
}

# Buffers and nets
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing *2 -width *2
}
set ndr [$block findNonDefaultRule clock_trunk]
set master [[ord::get_db] findMaster $cts_root_buffer]
foreach iterm $loads {
    $iterm disconnect
}
set driver_net $port_net
set index 0
foreach position $positions {
    lassign $position x y
    set buffer [odb::dbInst_create $block $master clock_trunk_buffer_$index]
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    $net setNonDefaultRule $ndr
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set driver_net $net
    incr index
}
$port_net setNonDefaultRule $ndr
foreach iterm $loads {
    $iterm connect $driver_net
}
puts [format "clk_core trunk: %d buffers over %.0f um to the root at (%.0f, %.0f)" $index \
    [expr {$length / double($dbu)}] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
