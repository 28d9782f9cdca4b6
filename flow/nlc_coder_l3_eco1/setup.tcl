# nlc_coder_l3 revision 2: the base's settings, with the patched RTL and
# a build folder of its own

source flow/nlc_coder_l3/setup.tcl
set base_build $build
set build build/nlc_coder_l3_eco1

# Synthesis of the patched copy
set rtl_files [concat [lsort [glob -nocomplain $build/src/rtl/*.v]] [lsort [glob -nocomplain $build/src/rtl/ihp/*.v]] \
    $build/src/rtl/l3/nlc_coder_l3.v]

# The sky130 reference of the patched RTL
set reference_name nlc_coder_l3_eco1

# Constraints by mode, with the revision's crossings
set sdc_func {constraints/nlc_coder_common.sdc constraints/nlc_coder_func.sdc constraints/nlc_coder_l3_eco1_crossings.sdc}
set sdc_shift {constraints/nlc_coder_common.sdc constraints/nlc_coder_shift.sdc constraints/nlc_coder_l3_eco1_crossings.sdc}

# The change may add no cell, so the ECO route reports antennas and adds
# no diode.
set metal_only 1
