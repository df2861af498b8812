# timing repair once the tree is built: port budgets follow the tree, so the
# constraints are read again, and their clocks then propagate
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
