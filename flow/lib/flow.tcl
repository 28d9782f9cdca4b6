# Procedures shared by the OpenROAD stages

source [file join [file dirname [info script]] kit.tcl]

proc stage_start {name} {
    set ::stage $name
    set ::stage_clock [clock milliseconds]
    file mkdir $::build/reports
    puts "== $name"
}

proc stage_fail {message} {
    error "$::stage: $message"
}

# Technology, cells and every macro that the netlist instantiates
proc read_views {macros {roles slow}} {
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    foreach macro $macros {
        read_lef [kit_macro_view $macro lef]
    }
    set corners {}
    foreach role $roles {
        lappend corners $role
    }
    if {[llength $roles] > 1} {
        define_corners {*}$corners
        foreach role $roles {
            read_liberty -corner $role [kit_cell_lib $role]
            foreach macro $macros {
                read_liberty -corner $role [kit_macro_view $macro lib $role]
            }
        }
    } else {
        read_liberty [kit_cell_lib $roles]
        foreach macro $macros {
            read_liberty [kit_macro_view $macro lib $roles]
        }
    }
}

# Reads the SDC files in order and stops on any warning, so that a
# constraint whose object matches nothing fails the stage.
proc read_constraints {files} {
    utl::teeStringBegin
    set failed [catch {
        foreach path $files {
            read_sdc $path
        }
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        stage_fail "constraints: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
    if {[llength $warnings] > 0} {
        stage_fail "constraints: [llength $warnings] warnings while reading [join $files], the first: [lindex $warnings 0]"
    }
}

# Fails on unconstrained endpoints, unclocked registers, loops and the rest
# of what check_setup reports.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        set handle [open $::build/reports/$::stage.check_setup.rpt w]
        puts $handle $log
        close $handle
        stage_fail "check_setup reports problems, see $::build/reports/$::stage.check_setup.rpt"
    }
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 5} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        stage_fail "$open supply pins are not on a supply net"
    }
}

# Every macro placed, inside the core, on the grid and clear of every other
# macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            stage_fail "macro $name is not placed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            stage_fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid != 0 || $oy % $grid != 0} {
            stage_fail "macro $name is off the manufacturing grid"
        }
        foreach {other others} $boxes {
            lassign $others a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                stage_fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name $corners
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    puts [format "%s done in %.0f s" $::stage [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]]
}

# Setup slack by clock: worst slack, total negative slack and failing endpoints
proc report_clock_slack {path} {
    set handle [open $path w]
    puts $handle [format "%-12s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
    foreach clock [sta::sort_by_name [all_clocks]] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set worst 0.0
        set total 0.0
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
        }
        if {[llength $ends] == 0} {
            set first [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
            if {[llength $first] > 0} {
                set worst [sta::time_sta_ui [[lindex $first 0] slack]]
            }
        }
        puts $handle [format "%-12s %10.3f %12.3f %10d" $name $worst $total [llength $ends]]
    }
    close $handle
}
