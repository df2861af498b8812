source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

# slacks at the slow corner of the worst path to each endpoint, down to a limit
proc endpoint_slacks { limit args } {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -format end -digits 3 \
    -group_path_count 1000000 -endpoint_count 1 -slack_max $limit {*}$args
  set text [sta::redirect_string_end]
  return [lsort -real [regexp -all -inline -- {-?[0-9.]+(?= \((?:MET|VIOLATED)\))} $text]]
}

set report [open $::env(REPORT_FILE) w]
puts $report "instances: [llength [[ord::get_db_block] getInsts]]"

# the sdc takes the core period from the environment
foreach period {8.695 8.333} {
  set ::env(CORE_PERIOD) $period
  read_sdc $::env(FLOW_SDC)
  set all [endpoint_slacks 1e9]
  set core [endpoint_slacks 1e9 -to [get_clocks clk_core]]
  puts $report "clk_core $period ns, slow corner: worst setup slack [lindex $all 0] ns\
    (clk_core endpoints [lindex $core 0] ns), failing endpoints [llength [endpoint_slacks 0]]\
    (clk_core [llength [endpoint_slacks 0 -to [get_clocks clk_core]]])"
}
close $report
