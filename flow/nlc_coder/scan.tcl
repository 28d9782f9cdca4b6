# Scan chain stitching by location, after global placement

# The clock port behind a clock pin, through the clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "scan: [[$iterm getInst] getName] has no clock"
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
            return [clock_source [$inst findITerm CLK]]
        }
        if {[string match sg13g2_buf_* $master]} {
            return [clock_source [$inst findITerm A]]
        }
        error "scan: clock net [$net getName] is driven by $master"
    }
    error "scan: clock net [$net getName] has no driver"
}

proc connect_iterm {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

# Chains of one clock split the flops into columns of equal count, and each
# column runs north on its west half and back south on its east half, so
# that both ends lie near the scan pins on the south edge.
proc order_chains {flops count} {
    set sorted [lsort -integer -index 1 $flops]
    set total [llength $sorted]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set column [lrange $sorted $first $last]
        set half [expr {[llength $column] / 2}]
        set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        lappend chains [concat $north $south]
    }
    return $chains
}

# A chain ends neither on a synchronizer's first stage nor on a flop that
# already drives a port.
proc tail_allowed {inst} {
    if {[string match $::scan_no_tail [$inst getName]]} {
        return 0
    }
    return [expr {[llength [[[$inst findITerm Q] getNet] getBTerms]] == 0}]
}

proc stitch_scan_chains {report} {
    set block [ord::get_db_block]

    # Flops by clock domain, with their places
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend domains $source [list $inst $x $y]
    }
    set counts {}
    foreach {chain clock} $::scan_chains {
        dict incr counts $clock
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $counts $clock]} {
            error "scan: no chain for the flops of $clock"
        }
    }

    set handle [open $report w]
    puts $handle [format "%-6s %-12s %7s  %s" chain clock flops "last flop"]
    foreach clock [dict keys $counts] {
        set chains [order_chains [dict get $domains $clock] [dict get $counts $clock]]
        set numbers {}
        foreach {chain owner} $::scan_chains {
            if {$owner eq $clock} {
                lappend numbers $chain
            }
        }
        foreach chain $numbers order $chains {
            # A synchronizer flop never ends a chain.
            set tail [expr {[llength $order] - 1}]
            while {$tail >= 0 && ![tail_allowed [lindex $order $tail 0]]} {
                incr tail -1
            }
            if {$tail < 0} {
                error "scan: chain $chain holds only synchronizer flops"
            }
            set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

            # scan_in, SCD to Q down the chain, scan_out
            set previous [[port_net scan_in\[$chain\]] getNet]
            foreach entry $order {
                set inst [lindex $entry 0]
                connect_iterm [$inst findITerm SCD] $previous
                set previous [[$inst findITerm Q] getNet]
            }
            set out [port_net scan_out\[$chain\]]
            set old [$out getNet]
            $out disconnect
            if {$old ne "NULL"} {
                foreach iterm [$old getITerms] {
                    set driver [$iterm getInst]
                    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                        odb::dbInst_destroy $driver
                    }
                }
                if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
            $out connect $previous
            puts $handle [format "%-6s %-12s %7d  %s" $chain $clock [llength $order] [[lindex $order end 0] getName]]
        }
    }
    close $handle
}
