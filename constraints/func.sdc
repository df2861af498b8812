# core period of revision A, or CORE_PERIOD from the environment (8.333 for revision B)
set core_period 8.695
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
create_generated_clock -name out_clk -source [get_ports adc_clk] -divide_by 1 [get_ports out_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks {adc_clk out_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode and scan_en are tied low on the board in functional mode, which
# removes the scan multiplexers and the reset synchronizer bypass from timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# converter inputs, both edges
set adc_data [get_ports {adc_a[*] adc_b[*] adc_c[*] adc_d[*] adc_ref[*]}]
set_input_delay -clock adc_clk -max 4.5 $adc_data
set_input_delay -clock adc_clk -min 1.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -add_delay -max 4.5 $adc_data
set_input_delay -clock adc_clk -clock_fall -add_delay -min 1.0 $adc_data

# output link, both edges of the forwarded clock
set link_data [get_ports {out_data[*]}]
set_output_delay -clock out_clk -max 4.5 $link_data
set_output_delay -clock out_clk -min 0.0 $link_data
set_output_delay -clock out_clk -clock_fall -add_delay -max 4.5 $link_data
set_output_delay -clock out_clk -clock_fall -add_delay -min 0.0 $link_data

# register port
set_input_delay -clock spi_sck -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# asynchronous inputs
# rst_n and ramp_start are asynchronous and reach only synchronizers and
# asynchronous clears. The zero input delay only gives their paths a start
# clock, the 8.0 ns bound replaces the clock check, and hold is not checked.
set async_inputs [get_ports {rst_n ramp_start}]
set_input_delay 0.0 -clock clk_core $async_inputs
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# clock domain crossings
# Every crossing between the asynchronous clocks goes through a Gray-coded FIFO
# pointer, a toggle handshake or a two-flop synchronizer, so its delay is
# bounded to 8.0 ns, below the core period, and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]
