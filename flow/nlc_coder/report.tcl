# Reports shared by the stages after the clock tree

# Worst and total slack, setup and hold, at each corner
proc report_corner_slack {path} {
    set handle [open $path w]
    puts $handle [format "%-8s %-6s %10s %12s" corner check "WNS (ns)" "TNS (ns)"]
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            set worst [worst_slack -corner $corner -$min_max]
            set total [total_negative_slack -corner $corner -$min_max]
            puts $handle [format "%-8s %-6s %10.3f %12.3f" $corner $check $worst $total]
        }
    }
    close $handle
    puts [read [set handle [open $path]]][close $handle]
}

# The five worst setup paths of each clock at the slow corner, and the five
# worst hold paths at the fast one
proc report_worst_paths {path} {
    file delete $path
    foreach clock [sta::sort_by_name [all_clocks]] {
        report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 \
            -fields {slew cap fanout} -digits 3 -corner slow >> $path
        report_checks -path_delay min -path_group [get_name $clock] -group_path_count 5 \
            -digits 3 -corner fast >> $path
    }
}

# The worst setup path into and out of each SRAM at the slow corner
proc report_sram_paths {path} {
    file delete $path
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [get_cells [$inst getName]]
        report_checks -path_delay max -to $macro -corner slow -format end -digits 3 >> $path
        report_checks -path_delay max -from $macro -corner slow -format end -digits 3 >> $path
    }
}
