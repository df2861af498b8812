# scan clock, driven on all three clock pads by the tester
create_clock -name scan_clk -period 40.0 [get_ports {clk_core adc_clk spi_sck}]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# test_mode and scan_en are held high by the tester while the chains shift,
# which selects the scan path of every flop and the chain outputs at out_data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds rst_n high and ramp_start low while the chains shift, so
# neither switches against the scan clock
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports ramp_start]

# tester
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# chain inputs and the other inputs
set tester_inputs [get_ports {adc_a[*] adc_b[*] adc_c[*] adc_d[*] adc_ref[*] spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs

# chain outputs and the other outputs
set tester_outputs [get_ports {out_clk out_data[*] spi_miso}]
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs

# design rules
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]
