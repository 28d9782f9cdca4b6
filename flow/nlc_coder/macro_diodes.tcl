# Antenna diodes at the SRAMs
# check_antennas sees a macro only through its LEF, which leaves out most of
# the macro's own wire and gates, so a net into an SRAM can break the rule
# in the GDS while the router's check passes. Each macro input gets a diode
# past its pin-edge keep-out, at the pin's x, and each gate that a macro
# output drives gets one beside it, so that the diode joins the net on a low
# layer close to the gate whatever the router does with the rest of the net.
# Each diode names the pin it serves in a property. A later call adds diodes
# only for pins that have none on their own net, such as pins that a repair
# moved to a new net.

proc protected_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna_cell} continue
        set property [odb::dbStringProperty_find $inst protects]
        if {$property eq "NULL"} continue
        dict set pins [$property getValue] [[$inst findITerm A] getNet]
    }
    return $pins
}

proc pin_key {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc add_diode {iterm x y} {
    set block [ord::get_db_block]
    while {[$block findInst macro_diode_$::macro_diode_index] ne "NULL"} {
        incr ::macro_diode_index
    }
    set master [[ord::get_db] findMaster $::antenna_cell]
    set diode [odb::dbInst_create $block $master macro_diode_$::macro_diode_index]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    odb::dbStringProperty_create $diode protects [pin_key $iterm]
}

proc protect_macro_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [[[ord::get_db] findMaster $::antenna_cell] getHeight]
    set keep_out [expr {round($::macro_halo_pins * $dbu)}]
    set ::macro_diode_index 0
    set protected [protected_pins]
    set inputs 0
    set gates 0
    set added 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue

        # First three rows past the keep-out, taken in turn
        set box [$macro getBBox]
        if {[$macro getOrient] eq "MX"} {
            set row_y [expr {[$box yMax] + $keep_out}]
            set row_step $height
        } else {
            set row_y [expr {[$box yMin] - $keep_out - $height}]
            set row_step [expr {-$height}]
        }

        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue

            # Macro inputs
            if {[$iterm isInputSignal]} {
                set key [pin_key $iterm]
                if {![dict exists $protected $key] || [dict get $protected $key] ne $net} {
                    set y [expr {$row_y + $row_step * ($inputs % 3)}]
                    add_diode $iterm [lindex [$iterm getAvgXY] 1] $y
                    incr added
                }
                incr inputs
                continue
            }

            # Gates on macro outputs
            if {![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
                if {[[$inst getMaster] getName] eq $::antenna_cell} continue
                incr gates
                set key [pin_key $load]
                if {[dict exists $protected $key] && [dict get $protected $key] eq $net} continue
                lassign [$inst getOrigin] x y
                add_diode $load [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
                incr added
            }
        }
    }
    puts "macro diodes: $inputs macro inputs and $gates gates on macro outputs, $added diodes added"
    return $added
}

# Distance from each diode to the pin it serves, after legalization
proc report_macro_diodes {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set worst 0
    set far {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna_cell} continue
        set property [odb::dbStringProperty_find $inst protects]
        if {$property eq "NULL"} continue
        set key [$property getValue]
        set slash [string last / $key]
        set target [[$block findInst [string range $key 0 [expr {$slash - 1}]]] findITerm [string range $key [expr {$slash + 1}] end]]
        lassign [$target getAvgXY] ok x y
        lassign [[[$inst findITerm A] getInst] getLocation] diode_x diode_y
        set distance [expr {(abs($x - $diode_x) + abs($y - $diode_y)) / double($dbu)}]
        incr count
        if {$distance > $worst} {
            set worst $distance
        }
        if {$distance > 60} {
            lappend far [format "%-60s %-22s %8.1f um" $key [$inst getName] $distance]
        }
    }
    set handle [open $path w]
    puts $handle "macro diodes: $count, farthest [format %.1f $worst] um from its pin (Manhattan)"
    puts $handle "diodes over 60 um from their pins: [llength $far]"
    foreach line $far {
        puts $handle $line
    }
    close $handle
    puts "macro diodes: $count placed, farthest [format %.1f $worst] um from its pin"
}
