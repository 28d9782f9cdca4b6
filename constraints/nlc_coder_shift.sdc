# nlc_coder scan shift mode: the tester's 25 MHz clock on every clock port

# Test clocks
# Each clock port keeps its own clock, so that each chain and its scan ports
# stay in the domain they have in functional mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
create_clock -name clk_dl -period 40.0 [get_ports clk_dl]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# scan_en and scan_mode are high for the whole shift, which selects SCD on
# every scan flop, opens every clock gate and passes the reset ports to the
# flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds every reset inactive while it shifts, so no flop is
# cleared between two shift edges.
set_case_analysis 1 [get_ports {rst_core_n rst_dl_n ahb_hresetn}]

# Functional ports
# The tester holds the functional inputs still and ignores the functional
# outputs while it shifts.
set_case_analysis 0 [get_ports {pix_valid pix_data[*] pix_eol pix_eof dl_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {pix_ready dl_valid dl_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*] sts_irq}]
# Functional outputs, unread in this mode, bounded like the scan outputs.
set_max_delay 10.0 -to $functional_outputs
# Same functional outputs as above: nothing samples them, so no hold check.
set_false_path -hold -to $functional_outputs

# Scan ports, each on its chain's clock, a quarter of the shift period each way
source /opt/signoff/sdc.tcl
foreach {clock chains} {clk_core {0 1 2 3 4 5} clk_fabric {6} clk_dl {7}} {
    set outside [at_mean_arrival $clock]
    set scan_inputs {}
    set scan_outputs {}
    foreach chain $chains {
        lappend scan_inputs scan_in\[$chain\]
        lappend scan_outputs scan_out\[$chain\]
    }
    set_input_delay {*}$outside -max 10.0 [get_ports $scan_inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
    set_output_delay {*}$outside -max 10.0 [get_ports $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $scan_outputs]
}
