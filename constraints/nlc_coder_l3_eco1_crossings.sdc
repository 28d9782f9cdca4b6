# nlc_coder_l3 clock-domain crossings and asynchronous inputs, read last in every mode

# Each crossing is bounded to the core period, the shortest period on either
# side of any crossing, on the data path alone. That keeps the skew between
# the bits of one transfer under one cycle of either clock. Hold means nothing
# between unrelated clocks, so it is dropped on exactly the same paths.
set crossing_bound 9.708

# Synchronizer first stages
# Every nlc_sync and nlc_reset_sync names its first flop capture. Paths into
# one from another clock are the settings and status handshakes between
# clk_fabric and clk_core and the FIFO's Gray pointers between clk_core and
# clk_dl. Paths from its own clock, such as the FIFO's flush into the packer,
# stay timed.
foreach {clock others} {
    clk_core {clk_fabric clk_dl}
    clk_fabric {clk_core clk_dl}
    clk_dl {clk_core clk_fabric}
} {
    set first_stages {}
    foreach register [all_registers -clock $clock -cells] {
        if {[string match {*.capture_reg} [get_full_name $register]]} {
            lappend first_stages [get_pins -of_objects $register -filter {lib_pin_name == D}]
        }
    }
    if {[llength $first_stages] == 0} continue
    # Into the first stages of this clock from the others, within one core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $others] -to $first_stages
    # Same synchronizer inputs as above: no hold check across unrelated clocks.
    set_false_path -hold -from [get_clocks $others] -to $first_stages
}

# Settings, fabric to core
# The shadow set holds still from APPLY until the core acknowledges it, and
# the core takes it into set_* only after settings_request has passed its
# synchronizer.
set shadow_set [get_cells {core.registers.shadow_*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $shadow_set -to [get_clocks clk_core]
# Same shadow set paths as above: no hold check across unrelated clocks.
set_false_path -hold -from $shadow_set -to [get_clocks clk_core]

# Status, core to fabric
# The hold set holds still from the status request until the fabric side
# acknowledges it, and the fabric side takes it (report registers, STATUS and
# the interrupt) only after status_request has passed its synchronizer.
# Revision 2's payload bit, hold_fallback, sits on the spare flop
# spare_s08_r01_flop_a and keeps that name, so it is named here beside the
# rest of the set.
set hold_set [get_cells {core.registers.hold_*_reg spare_s08_r01_flop_a}]
set_max_delay $crossing_bound -ignore_clock_latency -from $hold_set -to [get_clocks clk_fabric]
# Same hold set paths as above: no hold check across unrelated clocks.
set_false_path -hold -from $hold_set -to [get_clocks clk_fabric]

# Raw resets
# rst_core_n and rst_dl_n assert at any time and reach only the flops of
# core_reset and of the FIFO's write_reset and read_reset, which release
# them on their own clocks.
set reset_ports [get_ports {rst_core_n rst_dl_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Same reset paths as above: asynchronous, so no hold check.
set_false_path -hold -from $reset_ports
