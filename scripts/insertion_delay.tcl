# clk_core insertion delay at the slow corner, to every register and macro clock pin
#
#   openroad -no_init -exit scripts/insertion_delay.tcl
#   INSERTION_ODB=build/nlc_coder/4_cts.odb INSERTION_LIMIT=1.0 openroad -no_init -exit scripts/insertion_delay.tcl
#
# Reads 6_final.odb with its 6_final.spef when they exist, else 4_cts.odb with
# parasitics estimated from the placement. Exits 1 when any pin is later than
# the limit (2.7 ns) or when nothing can be measured.
source flow/nlc_coder/setup.tcl
source flow/lib/kit.tcl

proc give_up {message} {
    puts "INSERTION FAIL: $message"
    exit 1
}

set limit 2.7
if {[info exists ::env(INSERTION_LIMIT)]} {
    set limit $::env(INSERTION_LIMIT)
}
set odb $build/6_final.odb
if {![file isfile $odb]} {
    set odb $build/4_cts.odb
}
if {[info exists ::env(INSERTION_ODB)]} {
    set odb $::env(INSERTION_ODB)
}
if {![file isfile $odb]} {
    give_up "no database $odb"
}
set spef [file rootname $odb].spef
if {[info exists ::env(INSERTION_SPEF)]} {
    set spef $::env(INSERTION_SPEF)
}

# Views at the slow corner
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef [kit_macro_view $sram_single lef]
read_lef [kit_macro_view $sram_dual lef]
read_liberty [kit_cell_lib slow]
read_liberty [kit_macro_view $sram_single lib slow]
read_liberty [kit_macro_view $sram_dual lib slow]
read_db $odb
set ::clock_tree_built 1
foreach path $sdc_func {
    read_sdc $path
}
set_propagated_clock [all_clocks]
if {[file isfile $spef]} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    # Clock wires as the flow estimates them, on Metal4 and Metal5
    source $kit_rc_script
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Sinks: register clock pins, and the macro clock pins on clk_core
set clock [get_clocks clk_core]
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
        if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
        dict set sinks [get_full_name $pin] $pin
        lappend macro_pins $pin
    }
}
if {[dict size $sinks] == 0 || [llength $macro_pins] == 0} {
    give_up "no clk_core sinks found in $odb"
}

set arrivals {}
foreach {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        give_up "no clock arrival at $name"
    }
    dict set arrivals $name $arrival
}
proc spread {names} {
    set values {}
    foreach name $names {
        lappend values [dict get $::arrivals $name]
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
}
lassign [spread [dict keys $arrivals]] earliest latest mean

# Registers on the pixel port's paths
proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    return [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
}
set port_names {}
foreach end [find_timing_paths -from [get_ports {pix_valid pix_data[*] pix_eol pix_eof}] \
        -group_path_count 100000 -endpoint_path_count 1] {
    foreach clock_pin [clock_pin_of [$end pin]] {
        lappend port_names [get_full_name $clock_pin]
    }
}
foreach end [find_timing_paths -to [get_ports pix_ready] -group_path_count 100000 -endpoint_path_count 100000] {
    foreach clock_pin [clock_pin_of [lindex [[$end path] pins] 0]] {
        lappend port_names [get_full_name $clock_pin]
    }
}
set port_names [lsort -unique $port_names]
if {[llength $port_names] == 0} {
    give_up "no registers found on the pixel port"
}
lassign [spread $port_names] port_earliest port_latest port_mean
set port_from_mean 0.0
foreach name $port_names {
    set port_from_mean [expr {max($port_from_mean, abs([dict get $arrivals $name] - $mean))}]
}

# Report
puts "clk_core insertion delay, slow_1p08V_125C, $parasitics"
puts "database $odb"
puts [format "%-40s %8d" "sinks" [dict size $arrivals]]
puts [format "%-40s %8.3f ns" "earliest" $earliest]
puts [format "%-40s %8.3f ns" "latest" $latest]
puts [format "%-40s %8.3f ns" "mean" $mean]
puts [format "%-40s %8.3f ns" "skew" [expr {$latest - $earliest}]]
puts ""
puts "macro clock pins"
foreach pin $macro_pins {
    set name [get_full_name $pin]
    puts [format "  %-48s %8.3f ns" $name [dict get $arrivals $name]]
}
puts ""
puts [format "%-40s %8d" "pixel port registers" [llength $port_names]]
puts [format "%-40s %8.3f to %.3f ns" "  arrival" $port_earliest $port_latest]
puts [format "%-40s %8.3f ns" "  spread" [expr {$port_latest - $port_earliest}]]
puts [format "%-40s %8.3f ns" "  farthest from the mean" $port_from_mean]
puts ""
puts "latest sinks"
set order [lsort -real -decreasing -stride 2 -index 1 $arrivals]
foreach {name arrival} [lrange $order 0 9] {
    puts [format "  %-48s %8.3f ns" $name $arrival]
}

set over 0
foreach {name arrival} $arrivals {
    if {$arrival > $limit} {
        incr over
    }
}
if {$over > 0} {
    puts [format "INSERTION FAIL: %d sinks later than %.3f ns, the latest at %.3f ns" $over $limit $latest]
    exit 1
}
puts [format "INSERTION PASS: latest %.3f ns within %.3f ns" $latest $limit]
exit 0
