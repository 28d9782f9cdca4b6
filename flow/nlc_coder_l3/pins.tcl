# nlc_coder_l3 pins on the edges of their interfaces
# The pixel and downlink ports face the shared channel, where the input stage
# and the FIFO's read side sit, so their edge range runs between the top of
# tier U and the bottom of tier N. The AHB, status and scan ports spread along
# the south edge under the register strip, between the outer lane gaps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel_low 0
set channel_high [$die yMax]
set south_low [$die xMax]
set south_high 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp {^core\.lane\[\d+\]\..*bank_e\.} [string map {\\ {}} [$inst getName]]]} {
        set channel_low [expr {max($channel_low, [$box yMax])}]
        set south_low [expr {min($south_low, [$box xMin])}]
        set south_high [expr {max($south_high, [$box xMax])}]
    } elseif {[[$inst getMaster] getHeight] > 0 && [$box yMax] == [[$block getCoreArea] yMax]} {
        set channel_high [expr {min($channel_high, [$box yMin])}]
    }
}
proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
set edge_ranges [list \
    west "left:[microns $channel_low]-[microns $channel_high]" \
    east "right:[microns $channel_low]-[microns $channel_high]" \
    south "bottom:[microns $south_low]-[microns $south_high]"]

foreach {edge patterns} $pin_edges {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -region [dict get $edge_ranges $edge] -pin_names $names
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
