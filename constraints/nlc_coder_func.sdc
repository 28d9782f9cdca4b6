# nlc_coder functional mode

# Core clock, 103 MHz
create_clock -name clk_core -period 9.708 [get_ports clk_core]
set_clock_uncertainty -setup 0.292 [get_clocks clk_core]

# Fabric clock, 50 MHz
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]

# Downlink clock, 80 MHz
create_clock -name clk_dl -period 12.5 [get_ports clk_dl]
set_clock_uncertainty -setup 0.375 [get_clocks clk_dl]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# The tester holds scan_en and scan_mode low outside test, which selects each
# scan flop's D input, opens the clock gates by their enables alone and takes
# the resets from their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# scan_in only reaches the first flop of each chain through SCD, and is held
# low outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Scan outputs
# Nothing outside samples scan_out in this mode, where each carries the state
# of its chain's last flop, so it is bounded like an asynchronous output.
set_max_delay 9.708 -to [get_ports {scan_out[*]}]
# Same scan outputs as above: no sampling clock, so no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Pixel port, west, abutting the tap deserializer
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.9 [get_ports {pix_valid pix_data[*] pix_eol pix_eof}]
set_input_delay {*}$outside -min 0.0 [get_ports {pix_valid pix_data[*] pix_eol pix_eof}]
set_output_delay {*}$outside -max 3.9 [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# Downlink port, east
set outside [at_mean_arrival clk_dl]
set_input_delay {*}$outside -max 5.6 [get_ports dl_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dl_ready]
set_output_delay {*}$outside -max 5.6 [get_ports {dl_valid dl_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dl_valid dl_data[*]}]

# AHB-Lite slave and status, south, with the fabric across the die
# ahb_hresetn is the bus reset, which the master releases on a clock edge, so
# it is timed like the other bus inputs.
set outside [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] sts_irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] sts_irq}]
