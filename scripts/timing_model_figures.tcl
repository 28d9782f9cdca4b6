# Port timing of the flat block (openroad) or of its model (sta), one mode and corner a session
if {[info exists ::env(FLOW_SETUP)]} {
    source $::env(FLOW_SETUP)
} else {
    source flow/nlc_coder/setup.tcl
}
source flow/lib/kit.tcl

set kind $::env(FIGURE_KIND)
set role $::env(FIGURE_CORNER)
set out [open $::env(FIGURE_OUT) w]

proc figure {port name value} {
    puts $::out [format "FIGURE %s %s %.4f" $port $name $value]
}

# Hand-off constraints, one command a line
# The port delays, drivers and uncertainty are taken out. write_timing_model
# leaves out the OCV derates, so the flat block is timed without them first
# and with them afterwards.
set handle [open $::env(FIGURE_SDC)]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text
set kept {}
set derates {}
set clock_drivers {}
foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*get_ports \{clk_core\}} $line]} {
        lappend clock_drivers $line
    }
    if {[regexp {^set_timing_derate\s} $line]} {
        lappend derates $line
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_clock_uncertainty)\s} $line]} continue
    # The model has ports alone, so it keeps the clocks, loads and case analysis.
    if {$kind eq "model" && ![regexp {^(create_clock|set_propagated_clock|set_load|set_case_analysis)\s} $line]} continue
    lappend kept $line
}

# Design
if {$kind eq "flat"} {
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach macro [list $sram_single $sram_dual] {
        read_lef [kit_macro_view $macro lef]
    }
    read_liberty [kit_cell_lib $role]
    foreach macro [list $sram_single $sram_dual] {
        read_liberty [kit_macro_view $macro lib $role]
    }
    read_db $::env(FIGURE_DATABASE)
    read_spef $::env(FIGURE_SPEF)
} else {
    read_liberty $::env(FIGURE_MODEL)
    read_verilog $::env(FIGURE_WRAPPER)
    link_design ${design}_model_top
}
foreach line $kept {
    eval $line
}
if {$kind eq "flat"} {
    # Loads set after the parasitics are timed wrongly until they are read again.
    read_spef $::env(FIGURE_SPEF)
}

# Sample ports against their clock at zero delay
foreach {port clock} $::env(FIGURE_PORTS) {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $object
    } else {
        set_output_delay 0.0 -clock $clock $object
    }
}

# Setup and hold at inputs, clock to output at outputs
proc worst {direction side port} {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    # One path comes for each path group that the port reaches (a register's
    # reset pin and a clock gate's enable are two), so the least slack is
    # taken, not the first group's.
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc port_figures {suffix} {
    foreach {port clock} $::env(FIGURE_PORTS) {
        set period [get_property [get_clocks $clock] period]
        if {[get_property [get_ports $port] direction] eq "input"} {
            set path [worst from max $port]
            if {$path ne ""} {
                figure $port setup$suffix [expr {$period - [get_property $path slack]}]
            }
            set path [worst from min $port]
            if {$path ne ""} {
                figure $port hold$suffix [expr {-[get_property $path slack]}]
            }
        } else {
            set path [worst to max $port]
            if {$path ne ""} {
                figure $port output_max$suffix [sta::time_sta_ui [$path data_arrival_time]]
            }
            set path [worst to min $port]
            if {$path ne ""} {
                figure $port output_min$suffix [sta::time_sta_ui [$path data_arrival_time]]
            }
        }
    }
}

# clk_core insertion delay, over every register and macro clock pin
proc insertion {suffix} {
    if {[llength [get_clocks -quiet clk_core]] == 0} return
    set clock [get_clocks clk_core]
    set early {}
    set late {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        # The FIFO's read clock pin is among them, on clk_dl.
        if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    figure clk_core insertion_min$suffix [tcl::mathfunc::min {*}$early]
    figure clk_core insertion_max$suffix [tcl::mathfunc::max {*}$late]
    figure clk_core insertion_mean$suffix [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    figure clk_core sinks$suffix [llength $late]
}

port_figures ""
if {$kind eq "flat"} {
    insertion ""

    # With the block's OCV derates, then behind the SDC's clock driver too
    foreach line $derates {
        eval $line
    }
    port_figures _ocv
    insertion _ocv
    foreach line $clock_drivers {
        eval $line
    }
    insertion _ocv_driven
}
close $out
