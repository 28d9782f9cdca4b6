# Every spare cell of SPARES_LIST is in SPARES_ODB, with the same master,
# place and orientation that detailed placement gave it

proc fail {message} {
    puts "check_spares: FAIL: $message"
    exit 1
}

foreach name {SPARES_ODB SPARES_LIST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name is not set or names no file"
    }
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]

set handle [open $::env(SPARES_LIST)]
set header [gets $handle]
if {$header ne "instance\tmaster\tx\ty\torient"} {
    fail "$::env(SPARES_LIST) has no spare list header"
}
set listed {}
set problems {}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        fail "unparsed line in $::env(SPARES_LIST): $line"
    }
    lassign $fields name master x y orient
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name is gone"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is [[$inst getMaster] getName], was $master"
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend problems "$name moved from ($x $y $orient) to ($now_x $now_y [$inst getOrient])"
    }
}
close $handle
if {[dict size $listed] == 0} {
    fail "$::env(SPARES_LIST) lists no spare"
}

# A spare that the list does not know was added after detailed placement.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $listed $name]} {
        lappend problems "$name is not in the list"
    }
}

if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 19] {
        puts "check_spares: $problem"
    }
    fail "[llength $problems] of [dict size $listed] spares gone, changed or moved in [file tail $::env(SPARES_ODB)]"
}
puts "check_spares: PASS: [dict size $listed] spares in [file tail $::env(SPARES_ODB)], unmoved since detailed placement"
