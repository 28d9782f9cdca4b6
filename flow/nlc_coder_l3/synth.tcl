# IHP synthesis of nlc_coder_l3 at the slow corner
yosys -import
source flow/lib/kit.tcl
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/nlc_coder_l3/setup.tcl"}]

set reports $build/reports
file mkdir $reports
set cell_lib [kit_cell_lib slow]
set macro_libs [list [kit_macro_view $sram_single lib] [kit_macro_view $sram_dual lib]]
set stat_libs {}
foreach path [concat [list $cell_lib] $macro_libs] {
    lappend stat_libs -liberty $path
}
set dont_use {}
foreach cell $kit_dont_use {
    lappend dont_use -dont_use $cell
}
if {[llength [glob -nocomplain rtl/ihp/*.v]] == 0} {
    error "synthesis: no IHP wrapper bodies in rtl/ihp"
}

# Kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach path $macro_libs {
    read_liberty -lib $path
}

read_verilog -defer {*}$rtl_files
hierarchy -check -top $design

# Units kept apart
set kept {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] \n] {
    if {[regexp {^(?:\$paramod\\)?([A-Za-z0-9_]+)} $module -> base] && [dict exists $units $base]} {
        setattr -mod -set keep_hierarchy 1 $module
        lappend kept $module
    }
}
if {[llength $kept] == 0} {
    error "synthesis: none of the units [dict keys $units] found"
}
setattr -set keep 1 t:$clock_gate_cell

# Generic synthesis, with fast carry chains
synth -top $design -flatten -noabc -booth -run :fine
synth -top $design -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt -purge

# Registers named after their RTL signals
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Mapping at the slow corner
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf* -dont_use sg13g2_dl*
opt
setundef -zero
set constraints [file normalize $build/abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle
abc -script flow/nlc_coder/abc.script -liberty $cell_lib {*}$dont_use -constr $constraints
opt_clean -purge
tee -q -o $reports/synth_units.json stat -json {*}$stat_libs -top $design

# Flat netlist with scan flops
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
techmap -map flow/nlc_coder/scan_map.v t:$flop_cell
set flops [split [string trim [tee -q -s result.string select -list $design/t:$scan_flop_cell]] \n]
yosys cd $design
foreach path $flops {
    connect -port [string range $path [string length $design/] end] SCE scan_en
}
yosys cd ..
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -q -o $reports/synth_check.rpt check -mapped
set handle [open $reports/synth_check.rpt]
set report [read $handle]
close $handle
if {![regexp {Found and reported (\d+) problems} $report -> problems]} {
    error "synthesis: no result line in $reports/synth_check.rpt"
}
if {$problems > 0} {
    error "synthesis: check found $problems problems, see $reports/synth_check.rpt"
}
tee -q -o $reports/synth_stat.rpt stat {*}$stat_libs
tee -q -o $reports/synth_stat.json stat -json {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Summary by kind of cell, with areas from the Liberty files
proc liberty_areas {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set areas {}
    foreach match [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text] {
        set start [lindex $match 0]
        regexp -start $start {cell\s*\(\s*"?([A-Za-z0-9_]+)} $text -> name
        if {[regexp -start $start {\n\s*area\s*:\s*([0-9.]+)} $text -> area]} {
            dict set areas $name $area
        }
    }
    return $areas
}
set cell_area [liberty_areas $cell_lib]
foreach path $macro_libs {
    set cell_area [dict merge $cell_area [liberty_areas $path]]
}

package require json
set handle [open $reports/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set top [dict get $stat modules "\\$design"]
set kinds {macro 0 scan_flop 0 clock_gate 0 buffer 0 tie 0 logic 0}
set areas {macro 0.0 scan_flop 0.0 clock_gate 0.0 buffer 0.0 tie 0.0 logic 0.0}
foreach {cell count} [dict get $top num_cells_by_type] {
    switch -regexp -- $cell {
        {^RM_IHPSG13_} {set kind macro}
        {^sg13g2_sdf} {set kind scan_flop}
        {^sg13g2_slgcp} {set kind clock_gate}
        {^sg13g2_buf_} {set kind buffer}
        {^sg13g2_tie} {set kind tie}
        {^sg13g2_} {set kind logic}
        default {error "synthesis: unexpected cell $cell in the netlist"}
    }
    if {![dict exists $cell_area $cell]} {
        error "synthesis: no area for $cell"
    }
    dict incr kinds $kind $count
    dict set areas $kind [expr {[dict get $areas $kind] + $count * [dict get $cell_area $cell]}]
}
set cells [dict get $top num_cells]
set standard [expr {$cells - [dict get $kinds macro]}]
set standard_area [expr {[tcl::mathop::+ {*}[dict values $areas]] - [dict get $areas macro]}]

# Unit areas before flattening, with the scan flops' extra area, for the floorplan bands
set handle [open $reports/synth_units.json]
set unit_stat [json::json2dict [read $handle]]
close $handle
set scan_extra [expr {[dict get $cell_area $scan_flop_cell] - [dict get $cell_area $flop_cell]}]
set band_area {lane 0.0 shared 0.0 south 0.0 top 0.0}
proc module_area {stat module cell_area scan_extra flop_cell} {
    set entry [dict get $stat modules $module]
    set area 0.0
    foreach {cell count} [dict get $entry num_cells_by_type] {
        if {[dict exists $cell_area $cell]} {
            if {[string match RM_IHPSG13_* $cell]} continue
            set area [expr {$area + $count * [dict get $cell_area $cell]}]
            if {$cell eq $flop_cell} {
                set area [expr {$area + $count * $scan_extra}]
            }
        }
    }
    return $area
}
set top_units [dict get $unit_stat modules "\\$design"]
set lanes 0
foreach {cell count} [dict get $top_units num_cells_by_type] {
    if {[regexp {^\\?(?:\$paramod\\)?nlc_lane(\\|$)} $cell]} {
        incr lanes $count
    }
}
dict set band_area top [module_area $unit_stat "\\$design" $cell_area $scan_extra $flop_cell]
foreach {cell count} [dict get $top_units num_cells_by_type] {
    if {![dict exists $unit_stat modules $cell]} {
        if {![dict exists $unit_stat modules "\\$cell"]} continue
        set cell "\\$cell"
    }
    regexp {^\\?(?:\$paramod\\)?([A-Za-z0-9_]+)} $cell -> base
    set band [dict get $units $base]
    set area [module_area $unit_stat $cell $cell_area $scan_extra $flop_cell]
    dict set band_area $band [expr {[dict get $band_area $band] + $count * $area}]
}

set handle [open $reports/synth_summary.rpt w]
puts $handle "$design, IHP SG13G2 synthesis, LANES $lanes, sg13g2_stdcell slow_1p08V_125C"
puts $handle [format "%-40s %12d" "cells" $cells]
puts $handle [format "%-40s %12d" "SRAM macros" [dict get $kinds macro]]
puts $handle [format "%-40s %12d" "standard cells" $standard]
puts $handle [format "%-40s %12d" "standard cells without ABC buffers" [expr {$standard - [dict get $kinds buffer]}]]
foreach kind {scan_flop clock_gate buffer tie logic} {
    puts $handle [format "%-40s %12d %12.0f um2" "  $kind" [dict get $kinds $kind] [dict get $areas $kind]]
}
puts $handle [format "%-40s %12.0f" "standard-cell area (um2)" $standard_area]
puts $handle [format "%-40s %12.0f" "  without ABC buffers (um2)" [expr {$standard_area - [dict get $areas buffer]}]]
puts $handle [format "%-40s %12.0f" "SRAM area (um2)" [dict get $areas macro]]
foreach band {lane shared south top} {
    puts $handle [format "%-40s %12.0f" "band $band, unit area with scan (um2)" [dict get $band_area $band]]
}
close $handle

# Figures the floorplan derives the outline from
set handle [open $build/1_synth_area.tcl w]
puts $handle "# generated by flow/nlc_coder_l3/synth.tcl"
puts $handle "set synth_cell_area [format %.1f [expr {$standard_area - [dict get $areas buffer]}]]"
puts $handle "set synth_buffer_area [format %.1f [dict get $areas buffer]]"
puts $handle "set synth_macro_area [format %.1f [dict get $areas macro]]"
puts $handle "set synth_band_area {$band_area}"
puts $handle "set synth_lanes $lanes"
close $handle
