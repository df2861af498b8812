# scan capture
# The shift mode's clock, tester and design rules hold. The tester changes
# scan_en only while the scan clock is low, 5 ns after a falling edge: low
# before the capture edge and high again after the capture cycle's falling
# edge. scan_en is timed as an input of that edge in place of its
# shift-mode constant.
source [file join [file dirname [info script]] shift.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay -clock scan_clk -clock_fall -max 5.0 [get_ports scan_en]
set_input_delay -clock scan_clk -clock_fall -min 5.0 [get_ports scan_en]
