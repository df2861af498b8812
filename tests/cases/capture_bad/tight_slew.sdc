# a transition limit of 0.2 ns, which the scan_en tree's nets exceed
set_max_transition 0.2 [current_design]
