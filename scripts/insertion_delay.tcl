# clk_core insertion delay and skew at the slow corner, by kind of sink
#
#   openroad -no_init -exit scripts/insertion_delay.tcl
#   INSERTION_SPEF=scaled.spef INSERTION_LIMIT=1.0 openroad -no_init -exit scripts/insertion_delay.tcl
#   FLOW_SETUP=flow/nlc_coder_l3/setup.tcl INSERTION_ODB=build/nlc_coder_l3/4_cts.odb \
#       INSERTION_PARASITICS=estimated openroad -no_init -exit scripts/insertion_delay.tcl
set setup flow/nlc_coder/setup.tcl
if {[info exists ::env(FLOW_SETUP)]} {
    set setup $::env(FLOW_SETUP)
}
source $setup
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
if {[info exists ::env(INSERTION_ODB)]} {
    set odb $::env(INSERTION_ODB)
}
if {![file isfile $odb]} {
    give_up "no database $odb"
}

# Extracted parasitics for a routed database, estimated ones for the tree stage's
set parasitics extracted
if {[info exists ::env(INSERTION_PARASITICS)]} {
    set parasitics $::env(INSERTION_PARASITICS)
}
if {$parasitics ni {extracted estimated}} {
    give_up "INSERTION_PARASITICS is $parasitics, not extracted or estimated"
}

# The slow corner takes the extraction with its capacitance scaled by 1.12
# (*C_UNIT 1.12 PF), as sign-off reads it. The plain 6_final.spef is never
# used in its place, and without a SPEF nothing is measured.
if {$parasitics eq "extracted"} {
    set spef $build/6_final_slow.spef
    if {[info exists ::env(INSERTION_SPEF)]} {
        set spef $::env(INSERTION_SPEF)
    }
    if {![file isfile $spef]} {
        give_up "no slow-corner SPEF $spef"
    }
    set capacitance_unit ""
    set header [open $spef]
    for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
        if {[string match {\*C_UNIT *} $text]} {
            set capacitance_unit [string range $text 8 end]
            break
        }
    }
    close $header
    if {$capacitance_unit eq ""} {
        give_up "no *C_UNIT line in the header of $spef"
    }
} elseif {[info exists ::env(INSERTION_SPEF)]} {
    give_up "INSERTION_SPEF is given with estimated parasitics"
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
if {$parasitics eq "extracted"} {
    read_spef $spef
} else {
    # Clock wires as the tree stage estimates them, on Metal4 and Metal5
    kit_wire_rc slow
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
}

# Sinks on clk_core
# all_registers also returns the FIFO's B_CLK, which is on clk_dl, so every
# pin is checked for clk_core itself.
set clock [get_clocks clk_core]
proc on_core_clock {pin} {
    return [expr {[lsearch -exact [get_property $pin clocks] $::clock] >= 0}]
}
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[on_core_clock $pin]} {
            return $pin
        }
    }
    return ""
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set kinds {}
set flop_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![on_core_clock $pin]} continue
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_masters [get_property $cell ref_name]]} {
        dict set kinds [get_full_name $pin] macro
    } else {
        dict set kinds [get_full_name $pin] register
        dict set flop_clock_pins [get_full_name $cell] [get_full_name $pin]
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"] {
    set pin [clock_input $cell]
    if {$pin ne ""} {
        dict set kinds [get_full_name $pin] gate
    }
}
if {[dict size $flop_clock_pins] == 0 || [llength [lsearch -all [dict values $kinds] macro]] == 0} {
    give_up "no clk_core sinks found in $odb"
}
set arrivals {}
foreach name [dict keys $kinds] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        give_up "no clock arrival at $name"
    }
    dict set arrivals $name $arrival
}

# Registers on the pixel port's paths
# A path's pins run from its end back to the clock port, so the launching
# register is the first register clock pin met in that list.
set port_registers {}
foreach end [find_timing_paths -from [get_ports {pix_valid pix_data[*] pix_eol pix_eof}] \
        -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -of_objects [$end pin]]]
    if {[dict exists $flop_clock_pins $cell]} {
        dict set port_registers [dict get $flop_clock_pins $cell] 1
    }
}
foreach end [find_timing_paths -to [get_ports pix_ready] -group_path_count 100000 -endpoint_path_count 100000] {
    foreach pin [[$end path] pins] {
        if {[dict exists $kinds [get_full_name $pin]]} {
            dict set port_registers [get_full_name $pin] 1
            break
        }
    }
}
if {[dict size $port_registers] == 0} {
    give_up "no registers found on the pixel port"
}

# Tree path of every sink
# Each path runs from the clk_core port to the cell that drives the sink, as
# {cell master arrival} items, and is kept by net, since a leaf net serves
# up to eight sinks.
set tree_paths {}
proc tree_path {pin} {
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[dict exists $::tree_paths $key]} {
        return [dict get $::tree_paths $key]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set path {}
    if {[llength $driver] > 0} {
        set cell [get_cells -of_objects $driver]
        set input [clock_input $cell]
        if {$input eq ""} {
            give_up "no clk_core input on [get_full_name $cell]"
        }
        set path [tree_path $input]
        lappend path [list [get_full_name $cell] [get_property $cell ref_name] [get_property $driver arrival_max_rise]]
    }
    dict set ::tree_paths $key $path
    return $path
}
set groups {}
set group_of {}
set levels {}
set gates_above {}
foreach {name kind} $kinds {
    set path [tree_path [get_pins $name]]
    set gate ""
    set count 0
    foreach stage $path {
        if {[lindex $stage 1] eq $clock_gate_cell} {
            set gate [lindex $stage 0]
        } else {
            incr count
        }
    }
    dict set levels $name $count
    dict set gates_above $name $gate
    if {$kind eq "register"} {
        if {[dict exists $port_registers $name]} {
            set kind port
        } elseif {$gate ne ""} {
            set kind gated
        } else {
            set kind ungated
        }
    }
    dict lappend groups $kind $name
    dict set group_of $name $kind
}

# Every net of the tree must be annotated, so that a SPEF from another
# database fails here instead of reading estimated wires.
if {$parasitics eq "extracted"} {
    set tree_cells {clk_core 1}
    foreach path [dict values $tree_paths] {
        foreach stage $path {
            dict set tree_cells [lindex $stage 0] 1
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    foreach line [split $unannotated "\n"] {
        set driver [string trim $line]
        if {[dict exists $tree_cells $driver] || [dict exists $tree_cells [file dirname $driver]]} {
            give_up "clock net of $driver has no parasitics in $spef"
        }
    }
}

# Report
puts "clk_core insertion delay, slow_1p08V_125C, $parasitics"
puts "database $odb"
if {$parasitics eq "extracted"} {
    puts "parasitics $spef (*C_UNIT $capacitance_unit)"
} else {
    puts "parasitics estimated from placement, clock wires on Metal4 and Metal5"
}
puts ""
puts [format "%-28s %6s %8s %8s %8s %8s" "sinks by kind" count min mean max levels]
set group_titles {
    macro "SRAM clock pins"
    gate "clock gates"
    gated "gated registers"
    ungated "ungated registers"
    port "pixel port registers"
}
foreach {kind title} $group_titles {
    if {![dict exists $groups $kind]} {
        give_up "no sinks of kind $kind"
    }
    set names [dict get $groups $kind]
    set values [lsort -real [lmap name $names {dict get $arrivals $name}]]
    set depths [lsort -integer [lmap name $names {dict get $levels $name}]]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    puts [format "%-28s %6d %8.3f %8.3f %8.3f %5d-%-2d" $title [llength $names] \
        [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end] \
        [lindex $depths 0] [lindex $depths end]]
}
puts "Arrivals in ns. Levels count the buffers from the clk_core port, a clock gate not included."
puts "Pixel port registers are left out of the gated and ungated groups."

# Insertion delay over registers and SRAM clock pins, clock gates aside
set sinks {}
foreach {name kind} $kinds {
    if {$kind ne "gate"} {
        dict set sinks $name [dict get $arrivals $name]
    }
}
set order [lsort -real -stride 2 -index 1 $sinks]
set earliest [lindex $order 1]
set latest [lindex $order end]
set total 0.0
foreach {name arrival} $order {
    set total [expr {$total + $arrival}]
}
set mean [expr {$total / [dict size $sinks]}]
puts ""
puts [format "%-40s %8d" "sinks (registers and SRAM clock pins)" [dict size $sinks]]
puts [format "%-40s %8.3f ns" "earliest" $earliest]
puts [format "%-40s %8.3f ns" "latest" $latest]
puts [format "%-40s %8.3f ns" "mean" $mean]
puts [format "%-40s %8.3f ns" "spread" [expr {$latest - $earliest}]]

set port_values [lsort -real [lmap name [dict keys $port_registers] {dict get $arrivals $name}]]
set port_from_mean 0.0
foreach value $port_values {
    set port_from_mean [expr {max($port_from_mean, abs($value - $mean))}]
}
puts [format "%-40s %8.3f ns" "pixel port registers, spread" [expr {[lindex $port_values end] - [lindex $port_values 0]}]]
puts [format "%-40s %8.3f ns" "pixel port registers, farthest from mean" $port_from_mean]

puts ""
puts "SRAM clock pins"
foreach name [lsort [dict get $groups macro]] {
    puts [format "  %-56s %8.3f ns" $name [dict get $arrivals $name]]
}

# Earliest and latest sinks, and the tree paths that feed them
set shown {}
proc list_sinks {title names} {
    puts ""
    puts $title
    foreach name $names {
        set path [tree_path [get_pins $name]]
        puts [format "  %-56s %8.3f ns  %-8s %2d levels  from %s" $name [dict get $::arrivals $name] \
            [dict get $::group_of $name] [dict get $::levels $name] [lindex $path end 0]]
        set parent [lindex $path end-1 0]
        if {![dict exists $::shown $parent]} {
            dict set ::shown $parent $name
        }
    }
}
set firsts {}
foreach kind {gated ungated port} {
    set members [concat {*}[lmap name [dict get $groups $kind] {list $name [dict get $arrivals $name]}]]
    lappend firsts [lindex [lsort -real -stride 2 -index 1 $members] 0]
}
list_sinks "earliest sinks" [dict keys [lrange $order 0 19]]
list_sinks "earliest gated, ungated and port registers" $firsts
list_sinks "latest sinks" [lreverse [dict keys [lrange $order end-9 end]]]
puts ""
puts "tree paths, from the clk_core port, one for each branch above"
foreach name [dict values $shown] {
    puts "  to $name"
    foreach stage [tree_path [get_pins $name]] {
        lassign $stage cell master arrival
        puts [format "    %-54s %-16s %8.3f ns" $cell $master $arrival]
    }
}

# Clock gates by the arrival at their registers
set behind {}
foreach name [concat [dict get $groups gated] [dict get $groups port]] {
    set gate [dict get $gates_above $name]
    if {$gate ne ""} {
        dict lappend behind $gate [dict get $arrivals $name]
    }
}
set gate_rows {}
foreach {name kind} $kinds {
    if {$kind ne "gate"} continue
    set gate [get_full_name [get_cells -of_objects [get_pins $name]]]
    if {![dict exists $behind $gate]} continue
    set values [lsort -real [dict get $behind $gate]]
    lappend gate_rows [list $gate [dict get $arrivals $name] [llength $values] [lindex $values 0] [lindex $values end]]
}
set gate_rows [lsort -real -index 3 $gate_rows]
puts ""
puts [format "%-50s %8s %6s %8s %8s" "clock gates, earliest and latest registers" CLK count min max]
foreach row [concat [lrange $gate_rows 0 5] [list {}] [lrange $gate_rows end-2 end]] {
    if {$row eq ""} {
        puts "  ..."
        continue
    }
    lassign $row gate clock_arrival count first last
    puts [format "  %-48s %8.3f %6d %8.3f %8.3f" $gate $clock_arrival $count $first $last]
}

# Register-to-register skew, without clock gates and SRAM clock pins
set register_names [dict values $flop_clock_pins]
set register_order [lsort -real -stride 2 -index 1 [concat {*}[lmap name $register_names {list $name [dict get $arrivals $name]}]]]
lassign [lrange $register_order 0 1] first_register first_arrival
lassign [lrange $register_order end-1 end] last_register last_arrival
puts ""
puts "register-to-register skew (flip-flop clock pins only)"
puts [format "  %-54s %8d" "flip-flops" [llength $register_names]]
puts [format "  %-54s %8.3f ns" "earliest, $first_register" $first_arrival]
puts [format "  %-54s %8.3f ns" "latest, $last_register" $last_arrival]
puts [format "  %-54s %8.3f ns" "spread" [expr {$last_arrival - $first_arrival}]]

# Skew on timed pairs: the worst setup and hold path of each flip-flop
# endpoint, taken from flip-flops alone. Skew is the capture clock's arrival
# less the launch clock's, both late as in the tables above, so a positive
# skew helps setup and costs hold. Scan inputs (SCD) are timed in this mode
# too and are kept apart from the functional ones.
set from [lmap name $register_names {get_pins $name}]
set to [all_registers -clock clk_core -data_pins]
foreach check {setup hold} delay {max min} {
    set pairs {}
    foreach end [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end check_role] ne $check} continue
        set capture_cell [get_full_name [get_cells -of_objects [$end pin]]]
        if {![dict exists $flop_clock_pins $capture_cell]} continue
        set capture [dict get $flop_clock_pins $capture_cell]
        set launch ""
        foreach pin [lrange [[$end path] pins] 1 end] {
            set name [get_full_name $pin]
            if {[dict exists $kinds $name]} {
                set launch $name
                break
            }
        }
        if {$launch eq ""} continue
        set data_pin [get_full_name [$end pin]]
        set input [expr {[string match */SCD $data_pin] ? "scan" : "functional"}]
        set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
        dict lappend pairs $input [list $skew [expr {[$end slack] * 1e9}] $launch $data_pin]
    }
    foreach input {functional scan} {
        if {![dict exists $pairs $input]} {
            give_up "no $check paths to $input flip-flop inputs"
        }
        set items [dict get $pairs $input]
        puts ""
        puts [format "  %s, worst path to each of %d %s flip-flop inputs" $check [llength $items] $input]
        set by_skew [lsort -real -index 0 $items]
        set rows [list "most positive skew" [lindex $by_skew end] "most negative skew" [lindex $by_skew 0] \
            "worst slack" [lindex [lsort -real -index 1 $items] 0]]
        foreach {title item} $rows {
            lassign $item skew slack launch data_pin
            puts [format "    %-20s %7.3f ns  slack %7.3f ns  %s -> %s" $title $skew $slack $launch $data_pin]
        }
    }
}

# Limit
set over 0
foreach {name arrival} $sinks {
    if {$arrival > $limit} {
        incr over
    }
}
puts ""
if {$over > 0} {
    puts [format "INSERTION FAIL: %d sinks later than %.3f ns, the latest at %.3f ns" $over $limit $latest]
    exit 1
}
puts [format "INSERTION PASS: latest %.3f ns within %.3f ns" $latest $limit]
exit 0
