# IHP SG13G2 views and corners, shared by every stage

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_site CoreSite
set kit_rc_script $kit_platform/setRC.tcl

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
