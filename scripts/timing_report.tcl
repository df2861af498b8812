source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(SDC_NAME)
if { [info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)] } {
  set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
} else {
  set parasitics "estimated from global routes"
}

proc endpoint_slacks { kind corner limit args } {
  sta::redirect_string_begin
  report_checks -path_delay $kind -corner $corner -format end -digits 3 \
    -group_path_count 1000000 -endpoint_count 1 -slack_max $limit {*}$args
  set text [sta::redirect_string_end]
  return [lsort -real [regexp -all -inline -- {-?[0-9.]+(?= \((?:MET|VIOLATED)\))} $text]]
}

set report [open $::env(REPORT_FILE) w]
puts $report "parasitics $parasitics, clocks propagated"
puts $report "clk_core columns: its own path group, without the bounded crossings"
puts $report "period  check  corner  worst (ns)  clk_core (ns)  failing  clk_core failing"

# the sdc takes the core period from the environment
foreach period {8.695 8.333} {
  set ::env(CORE_PERIOD) $period
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  if { [info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)] } {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -global_routing
  }
  foreach kind {max min} check {setup hold} corner {slow fast} {
    set all [endpoint_slacks $kind $corner 1e9]
    set core [endpoint_slacks $kind $corner 1e9 -path_group clk_core]
    puts $report [format "%-7s %-6s %-7s %10.3f %14.3f %8d %17d" $period $check $corner \
      [lindex $all 0] [lindex $core 0] [llength [endpoint_slacks $kind $corner 0]] \
      [llength [endpoint_slacks $kind $corner 0 -path_group clk_core]]]
  }
  if { $period == 8.333 } {
    puts $report "\nfailing endpoints at $period ns, slow corner"
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -format end -digits 3 \
      -group_path_count 50 -endpoint_count 1 -slack_max 0
    puts $report [sta::redirect_string_end]
  }
}
close $report
