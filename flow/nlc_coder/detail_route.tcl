# Nets of the pins that a detailed route's log names as having no access
# point (DRT-1231). The log gives the database's own names, brackets escaped.
proc nets_without_access {log} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Detailed route with retries
# The router computes pin access against the wires that stay, and after an
# ECO it gave up on two scan data pins whose nets were untouched (DRT-1231).
# Those pins' nets lose their wires too and the route is tried again, up to
# three times.
proc route_with_retries {drc_report} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set nets [nets_without_access $log]
        if {[llength $nets] == 0} {
            error $message
        }
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "$::stage: rerouting [$net getName]"
            }
        }
        # Without a report file this call wrote its report under a garbled name.
        global_route -end_incremental -congestion_report_file $::build/reports/$::stage.congestion_retry.rpt
    }
    error "detailed route failed three times"
}

# Antennas left by a detailed route get diodes, with the fill taken out to
# make room, and the route is run again, for at most three rounds.
proc repair_routed_antennas {antenna_report drc_report {route route_with_retries}} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $antenna_report]
        if {$violations == 0} {
            return
        }
        puts "antenna round $round: $violations nets"
        remove_fillers
        repair_antennas $::antenna_cell -iterations 5 -ratio_margin 30
        filler_placement $::fill_cells
        global_connect
        check_placement -verbose
        $route $drc_report
    }
    if {[check_antennas -report_file $antenna_report] > 0} {
        puts "antenna nets remain after three rounds, see $antenna_report"
    }
}
