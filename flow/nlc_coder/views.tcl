# Hand-off views of the final database, one mode and corner a session
if {[info exists ::env(FLOW_SETUP)]} {
    source $::env(FLOW_SETUP)
} else {
    source flow/nlc_coder/setup.tcl
}
source flow/lib/flow.tcl

set role $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views/logs

read_views [list $sram_single $sram_dual] $role
read_db $build/6_final.odb

# Layout and netlist views, once
if {$role eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    set handle [open $views/logs/database.txt w]
    puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
    close $handle
}

# Parasitics of this corner, from the final stage
set parasitics $build
if {[info exists ::env(VIEW_PARASITICS)]} {
    set parasitics $::env(VIEW_PARASITICS)
}

# Constraints without the input drivers
# write_timing_model would count a port's driving cell into every arc of that
# port, clocks included, so the drivers are left out here and set again
# before the constraints are written out. The parasitics are read before the
# constraints, so that the port budgets take their reference register from
# the extracted clock arrival, and again after them, because OpenSTA times a
# load set after the parasitics wrongly until they are read again.
kit_read_spef $parasitics/6_final $role
set ::clock_tree_built 1
set sdc_files [set sdc_$mode]
set drivers {}
foreach file $sdc_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set drivers [concat $drivers [regexp -line -all -inline {^set_driving_cell .*$} $text]]
    regsub -line -all {^set_driving_cell .*$} $text {} text
    eval $text
}
set_propagated_clock [all_clocks]
kit_read_spef $parasitics/6_final $role

# Timing model
set corner [dict get $kit_corners $role cells]
write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib

# Constraints as read, drivers included
if {$role eq "slow"} {
    foreach line $drivers {
        eval $line
    }
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}
puts "views: $mode at $role written to $views"
