# nlc_coder_l3 clock trees, then setup and hold repair against the propagated clocks
source flow/nlc_coder_l3/setup.tcl
source flow/lib/flow.tcl
source flow/nlc_coder/report.tcl
stage_start cts

read_views [list $sram_single $sram_dual] {slow fast}
read_db $build/3_place.odb
read_constraints $sdc_func
kit_wire_rc {slow fast}
set_dont_use $kit_dont_use

# Clock nets run on Metal4 and above, and are estimated there. Below Metal4
# only the pin escapes remain.
set clock_route_layers Metal4-TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_wire_rc -clock -layers {Metal4 Metal5}

# SRAM clock pins off the tree
# The tree builder puts the SRAMs on one tree with the clock gates and
# balances it against the registers, which clocked the SRAMs up to 1.5 ns
# after the registers. The pins are taken off clk_core here and hung on the
# built tree below, a little ahead of the registers, which gives the read
# path room.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so leaves and clock
# gate clusters take at most eight sinks. The tree's upper levels get the
# tool's non-default rule of double width and spacing.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter 200 \
    -distance_between_buffers $cts_tree_distance -apply_ndr $cts_ndr

# Trunk
# The tree's root stands at the middle of its sinks, about 1.7 mm from the
# clk_core pin on the west edge. A chain of the strongest buffers carries the
# clock from the pin to the root along the shared channel, first east and
# then south, with a buffer every trunk segment and its nets on the upper
# layers under a rule of double width and spacing.
source flow/nlc_coder_l3/trunk.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins on the tree
# Each pin gets a buffer of its own beside it, fed from the buffer of the
# ungated clk_core tree within 400 um whose output arrives nearest to the
# macro's lead before the registers' mean, among those with room under the
# fanout limit. The line banks and the FIFO lead by 0.2 ns. The context
# banks get no lead, because their write data comes from the context update
# at the end of the lane's loop: a planned 0.2 ns came out as 0.36 ns and
# failed that path by 0.031 ns in sign-off, while their read paths kept
# over 1 ns.
set sram_leads {*.coder.bank_* 0.0 * 0.2}
set sram_reach 400.0
set sram_buffer sg13g2_buf_8
set sram_buffer_delay 0.15
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set registers [all_registers -clock clk_core -clock_pins]
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $registers]}]

# Buffers of the ungated tree, from the clock pin through buffers alone
set tree_buffers {}
set nets [list [$block findNet clk_core]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        # The tree builder's dummy loads drive nothing.
        set output [$inst findITerm X]
        set next [$output getNet]
        if {$next eq "NULL"} continue
        lappend nets $next
        lassign [$output getAvgXY] found bx by
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        lappend tree_buffers [list $next $arrival $bx $by]
    }
}

set index 0
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    foreach {pattern lead} $sram_leads {
        if {[string match $pattern [$inst getName]]} break
    }
    set sram_target [expr {$register_mean - $lead - $sram_buffer_delay}]
    set best ""
    set best_cost 1e9
    foreach candidate $tree_buffers {
        lassign $candidate net arrival bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance > $sram_reach || [llength [$net getITerms]] > 8} continue
        set cost [expr {abs($arrival - $sram_target)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        stage_fail "no tree buffer within $sram_reach um of [$inst getName]"
    }
    # The buffer stands just outside the pin edge's keep-out.
    set box [$inst getBBox]
    set step [expr {round(($macro_halo_pins + 5.0) * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set buffer_y [expr {([$box yMax] + $step) / double($dbu)}]
    } else {
        set buffer_y [expr {([$box yMin] - $step) / double($dbu) - 4.0}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($buffer_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s fed from %s, lead %.2f ns" [$inst getName] [[$iterm getMTerm] getName] [$best getName] $lead]
    incr index
}

# Registers on trunk nets
# The tree builder hangs a few registers that no cluster took straight on a
# net between tree levels. Such a net is long, and at its far end one
# register saw 163 ps of clock slew at the typical corner, against 150. Each
# of these registers gets a leaf buffer of its own beside it.
set leaf_buffer sg13g2_buf_4
set leaf_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_buffers 0
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
            set drives_buffers 1
        } elseif {[string match sg13g2_*df* $master]} {
            lappend flops $iterm
        }
    }
    if {!$drives_buffers} continue
    foreach iterm $flops {
        set inst [$iterm getInst]
        lassign [$inst getOrigin] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clock_leaf_buffer_$leaf_index]
        set leaf [odb::dbNet_create $block clock_leaf_$leaf_index]
        $leaf setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        $iterm connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr leaf_index
    }
}
puts "$leaf_index registers moved off trunk nets"

# Clock nets over the fanout limit
# The trees behind a few clock gates came out with a root that drives 16
# buffers. Each such net's loads are split by position into groups of
# eight behind buffers of their own.
set tree_fanout 8
set split_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $tree_fanout} continue
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tree_fanout} {
        set members [lrange $loads $first [expr {$first + $tree_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_fanout_buffer_$split_index]
        set output [odb::dbNet_create $block clock_fanout_$split_index]
        $output setSigType CLOCK
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr split_index
    }
    puts "[$net getName] split behind [expr {([llength $loads] + $tree_fanout - 1) / $tree_fanout}] buffers"
}
global_connect
detailed_placement
write_db $build/4_1_tree.odb

# Insertion estimate
# The latest clk_core arrival on the placed database, with the clock wires
# estimated on Metal4 and Metal5, before any repair. Above the limit the flow
# stops here, ahead of routing.
estimate_parasitics -placement
set latest 0.0
set latest_pin ""
foreach pin [concat [all_registers -clock clk_core -clock_pins] [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}
set handle [open $build/reports/cts_insertion_estimate.rpt w]
puts $handle [format "clk_core latest arrival, slow, estimated wires: %.3f ns at %s (limit %.2f ns)" $latest $latest_pin $insertion_estimate_limit]
close $handle
puts [format "insertion estimate %.3f ns at %s" $latest $latest_pin]
if {$latest > $insertion_estimate_limit} {
    stage_fail [format "insertion estimate %.3f ns exceeds %.2f ns" $latest $insertion_estimate_limit]
}

# Port budgets follow the tree: the constraints are read again now that
# at_mean_arrival finds the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack $build/reports/cts_tree.slack.rpt

# Setup reads about 0.9 ns worse at global route than here, and a repair at
# global route did not finish one pass in 9 minutes, so setup is repaired
# here with a margin of 0.4 ns, which gained 0.33 ns at global route.
repair_timing -setup -setup_margin 0.4 -repair_tns 100
# The context banks' write data joins a long path from the lane's update
# and a short one from the commit copy, and a hold buffer after the join
# took the long path's whole setup slack. Hold repair therefore keeps
# 0.3 ns of setup slack.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.3
global_connect
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_constraints
report_clock_slack $build/reports/cts.slack.rpt
report_corner_slack $build/reports/cts.corners.rpt
report_worst_paths $build/reports/cts.timing.rpt
report_sram_paths $build/reports/cts.sram.rpt
report_design_area

save_stage 4_cts
