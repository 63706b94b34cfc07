create_clock -name adc_clk -period 10.000000000 [get_ports {adc_clk}]
set_case_analysis 0 [get_ports {test_mode}]
