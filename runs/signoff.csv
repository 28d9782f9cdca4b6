name,figure,value
nlc_coder,bench_line_cycles,2816
nlc_coder,bench_stall_cycles,0
nlc_coder,cell_area_um2,855112
nlc_coder,core_area_um2,5.00048e+06
nlc_coder,core_aspect,1.50015
nlc_coder,die_area_um2,5.09986e+06
nlc_coder,excepted_endpoints,546
nlc_coder,exceptions,19
nlc_coder,hold_slack_ns,0.100686
nlc_coder,max_delays_ns,19.708
nlc_coder,period_ns,9.708
nlc_coder,power_mw,70.4353
nlc_coder,setup_slack_ns,0.316862
nlc_coder,synth_cells,36462
nlc_coder,timed_endpoints,26919
nlc_coder,wire_length_um,2.95233e+06
nlc_coder_l3,bench_line_cycles,2816
nlc_coder_l3,bench_stall_cycles,0
nlc_coder_l3,cell_area_um2,1.061e+06
nlc_coder_l3,core_area_um2,6.3662e+06
nlc_coder_l3,core_aspect,1.50004
nlc_coder_l3,die_area_um2,6.47828e+06
nlc_coder_l3,excepted_endpoints,552
nlc_coder_l3,exceptions,19
nlc_coder_l3,hold_slack_ns,0.079672
nlc_coder_l3,max_delays_ns,19.708
nlc_coder_l3,period_ns,9.708
nlc_coder_l3,power_mw,101.137
nlc_coder_l3,setup_slack_ns,0.314671
nlc_coder_l3,synth_cells,48174
nlc_coder_l3,timed_endpoints,32154
nlc_coder_l3,wire_length_um,3.99966e+06
nlc_coder_l3_eco1,bench_line_cycles,2816
nlc_coder_l3_eco1,bench_stall_cycles,0
nlc_coder_l3_eco1,cell_area_um2,1.061e+06
nlc_coder_l3_eco1,core_area_um2,6.3662e+06
nlc_coder_l3_eco1,core_aspect,1.50004
nlc_coder_l3_eco1,die_area_um2,6.47828e+06
nlc_coder_l3_eco1,excepted_endpoints,556
nlc_coder_l3_eco1,exceptions,19
nlc_coder_l3_eco1,hold_slack_ns,0.071844
nlc_coder_l3_eco1,max_delays_ns,19.708
nlc_coder_l3_eco1,period_ns,9.708
nlc_coder_l3_eco1,power_mw,101.141
nlc_coder_l3_eco1,setup_slack_ns,0.315358
nlc_coder_l3_eco1,synth_cells,48497
nlc_coder_l3_eco1,timed_endpoints,32168
nlc_coder_l3_eco1,wire_length_um,4.01912e+06
