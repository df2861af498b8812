# functional and shift modes at both corners
# The functional mode holds scan_en and test_mode at 0, which hides the chain
# inputs, the scan data pins and the hops between the trees, all on one scan
# clock in shift. Every repair after the tree sees both modes, so that none
# undoes the other's hold cells.
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
