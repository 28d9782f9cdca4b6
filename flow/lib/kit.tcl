# IHP SG13G2 views and corners, shared by every stage

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_site CoreSite
set kit_rc_script $kit_platform/setRC.tcl
set kit_rcx_rules $kit_platform/rcx_patterns.rules

# Corners by role, with the SRAM's own name for the fast one
set kit_corners {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C}
    typical {cells typ_1p20V_25C sram typ_1p20V_25C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc kit_cell_lib {role} {
    set corner [dict get $::kit_corners $role cells]
    return $::kit_platform/lib/sg13g2_stdcell_$corner.lib
}

# A macro's view from the PDK, whose SRAM Liberty has the output load limits
# in the right unit, else from the platform
proc kit_macro_view {macro kind {role slow}} {
    if {$kind eq "lef"} {
        set leaf lef/$macro.lef
    } else {
        set leaf lib/${macro}_[dict get $::kit_corners $role sram].lib
    }
    foreach folder [list $::kit_sram $::kit_platform] {
        if {[file isfile $folder/$leaf]} {
            return $folder/$leaf
        }
    }
    error "kit: no $kind view of $macro for $role"
}

# Cells that neither mapping nor repair may pick
set kit_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
}

# Wire corners
# Sign-off extracts once with the kit's rules and reads the slow corner with
# 1.12 times the capacitance and the fast one with 0.88 times. The flow's
# estimates and its own extraction use the same factors, so that its repair
# targets and its final report read what sign-off reads. With nominal
# capacitance at both corners the final report read setup 0.39 ns better
# than sign-off on the same database.
set kit_cap_scale {slow 1.12 typical 1.0 fast 0.88}

# The platform's wire and via estimates, with the capacitance of each
# loaded corner scaled
proc kit_wire_rc {roles} {
    set handle [open $::kit_rc_script]
    set lines [split [read $handle] \n]
    close $handle
    foreach role $roles {
        set scale [dict get $::kit_cap_scale $role]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            if {[regexp -- {-capacitance\s+(\S+)} $line -> cap]} {
                regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$cap * $scale}]" line
            }
            if {[llength $roles] > 1} {
                append line " -corner $role"
            }
            eval $line
        }
    }
}

# Extracts the routed database once and writes one SPEF for each corner,
# PREFIX_slow.spef and so on, with the corner's capacitance unit
proc kit_extract {prefix} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::kit_rcx_rules
    write_spef $prefix.spef
    set handle [open $prefix.spef]
    set text [read $handle]
    close $handle
    file delete $prefix.spef
    dict for {role scale} $::kit_cap_scale {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "kit_extract: no capacitance unit line in $prefix.spef"
        }
        set handle [open ${prefix}_$role.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
}

# Reads the SPEF of each loaded corner
proc kit_read_spef {prefix roles} {
    if {[llength $roles] > 1} {
        foreach role $roles {
            read_spef -corner $role ${prefix}_$role.spef
        }
    } else {
        read_spef ${prefix}_$roles.spef
    }
}
