# sky130 reference synthesis of a block's RTL, never placed
#
#   yosys -c flow/sky130/synth.tcl
#   FLOW_SETUP=flow/nlc_coder_l3/setup.tcl yosys -c flow/sky130/synth.tcl
yosys -import

set setup flow/nlc_coder/setup.tcl
if {[info exists ::env(FLOW_SETUP)]} {
    set setup $::env(FLOW_SETUP)
}
source $setup

# The netlist goes to build/sky130/DESIGN.v. The reports of nlc_coder stay
# at the top of that folder, and a derivative's go in a folder of its own.
# A revision names its own netlist and reports (reference_name in its setup).
set build build/sky130
set reference $design
if {[info exists reference_name]} {
    set reference $reference_name
}
set reports $build
if {$reference ne "nlc_coder"} {
    set reports $build/$reference
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The block's RTL with the sky130 wrapper bodies in place of the IHP ones
set wrappers [lsort [glob -nocomplain rtl/sky130/*.v]]
set rtl [concat [lsearch -all -inline -not -glob $rtl_files */ihp/*] $wrappers]

foreach path [list $cell_lib $sram_lib] {
    if {![file isfile $path]} {
        error "sky130 synthesis: $path not found"
    }
}
if {[llength $wrappers] == 0} {
    error "sky130 synthesis: no wrapper bodies in rtl/sky130"
}
file mkdir $build $reports

# Kit cells and the SRAM as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Functional RTL with the sky130 wrapper bodies, at the top's own LANES
# (the parameter of nlc_coder, or the value that a derivative's top gives it)
set top_file ""
foreach path $rtl {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp "\\mmodule\\s+$design\\M" $text]} {
        set top_file $path
        break
    }
}
if {$top_file eq ""} {
    error "sky130 synthesis: no module $design in the RTL"
}
if {![regexp {parameter\s+LANES\s*=\s*(\d+)} $text -> lanes] &&
        ![regexp {\.LANES\s*\(\s*(\d+)\s*\)} $text -> lanes]} {
    error "sky130 synthesis: no LANES parameter in $top_file"
}
read_verilog -defer {*}$rtl
hierarchy -check -top $design

# Generic synthesis by unit
# The units stay apart until mapping, so that the lanes keep their own input
# registers, as the IHP block must.
synth -top $design

# Mapping at the slow corner
set dont_use {-dont_use *probe* -dont_use *lpflow*}
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib {*}$dont_use
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
tee -q -o $reports/units.rpt stat -liberty $cell_lib -liberty $sram_lib -top $design

# Flat netlist
flatten
splitnets
opt_clean -purge
tee -q -o $reports/check.rpt check
set handle [open $reports/check.rpt]
set report [read $handle]
close $handle
if {![regexp {Found and reported (\d+) problems} $report -> problems]} {
    error "sky130 synthesis: no result line in $reports/check.rpt"
}
if {$problems > 0} {
    error "sky130 synthesis: check found $problems problems in the flat netlist, see $reports/check.rpt"
}
tee -q -o $reports/synth_stat.rpt stat -liberty $cell_lib -liberty $sram_lib
tee -q -o $reports/synth_stat.json stat -json -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/$reference.v

# Summary by kind of cell
package require json
set handle [open $reports/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set top [dict get [dict get $stat modules] "\\$design"]
set area [dict get $top area]
set kinds {sram 0 flip_flop 0 latch 0 clock_gate 0 buffer 0 tie 0 logic 0}
dict for {cell count} [dict get $top num_cells_by_type] {
    switch -regexp -- $cell {
        {^sky130_sram_} {set kind sram}
        {__s?dlclkp_} {set kind clock_gate}
        {__(e|s|se)?df} {set kind flip_flop}
        {__dl[xr]} {set kind latch}
        {__(clk)?buf_|__dlygate|__dlymetal} {set kind buffer}
        {__conb_} {set kind tie}
        {^sky130_fd_sc_hd__} {set kind logic}
        default {error "sky130 synthesis: unexpected cell $cell in the netlist"}
    }
    dict incr kinds $kind $count
}

# Macro area from its Liberty, since the total carries it
set handle [open $sram_lib]
regexp {area\s*:\s*([0-9.]+)} [read $handle] -> sram_area
close $handle
set macro_area [expr {[dict get $kinds sram] * $sram_area}]
set cells [dict get $top num_cells]
set standard [expr {$cells - [dict get $kinds sram]}]

set handle [open $reports/summary.rpt w]
puts $handle "$design, sky130 reference synthesis, LANES $lanes, sky130_fd_sc_hd ss_100C_1v60"
puts $handle [format "%-34s %12d" "cells" $cells]
puts $handle [format "%-34s %12d" "SRAM macros" [dict get $kinds sram]]
puts $handle [format "%-34s %12d" "standard cells" $standard]
puts $handle [format "%-34s %12d" "  flip-flops" [dict get $kinds flip_flop]]
puts $handle [format "%-34s %12d" "  latches" [dict get $kinds latch]]
puts $handle [format "%-34s %12d" "  clock gates" [dict get $kinds clock_gate]]
puts $handle [format "%-34s %12d" "  buffers" [dict get $kinds buffer]]
puts $handle [format "%-34s %12d" "  ties" [dict get $kinds tie]]
puts $handle [format "%-34s %12d" "  other logic" [dict get $kinds logic]]
puts $handle [format "%-34s %12.0f" "standard-cell area (um2)" [expr {$area - $macro_area}]]
puts $handle [format "%-34s %12.0f" "  of which sequential (um2)" [dict get $top sequential_area]]
puts $handle [format "%-34s %12.0f" "SRAM area (um2)" $macro_area]
close $handle
