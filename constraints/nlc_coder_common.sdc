# nlc_coder electrical environment, read first in every mode

# Drivers, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads: the pixel and downlink neighbours abut the block
set_load 0.010 [get_ports {pix_ready dl_valid dl_data[*]}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] sts_irq scan_out[*]}]

# Fanout limit of the kit's Liberty, which the repairs need as a design rule
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
