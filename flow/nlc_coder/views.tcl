# nlc_coder hand-off views from the final database: abstract LEF, netlist,
# constraints and a timing model for one corner (VIEW_CORNER: slow, typical
# or fast). Each corner runs in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output delays.
source flow/nlc_coder/setup.tcl
source flow/lib/flow.tcl

set role $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_views [list $sram_single $sram_dual] $role
read_db $build/6_final.odb

# Layout and netlist views, once
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
}

# Timing model at this corner
# The model is written without the input drivers of the common constraints:
# write_timing_model would count the driving cell into every arc, which
# makes the block look slower to hold checks at the next level.
set ::clock_tree_built 1
foreach file $sdc_func {
    if {[file tail $file] eq "nlc_coder_common.sdc"} {
        set handle [open $file]
        set text [read $handle]
        close $handle
        regsub -line -all {^set_driving_cell .*$} $text {} text
        eval $text
    } else {
        source $file
    }
}
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
if {$role eq "slow"} {
    write_sdc -no_timestamp $views/$design.sdc
}
set corner [dict get $kit_corners $role cells]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $role written to $views"
