# scan capture
# The shift mode's clock, tester and design rules hold. The tester drops
# scan_en 10 ns after a rising scan clock edge, while the clock is high, and
# raises it again 10 ns after the capture edge, so scan_en is timed as an
# input of the scan clock in place of its shift-mode constant.
source [file join [file dirname [info script]] shift.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay -clock scan_clk -max 10.0 [get_ports scan_en]
set_input_delay -clock scan_clk -min 10.0 [get_ports scan_en]
