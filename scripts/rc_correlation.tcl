# The slow corner is defined alone, as sign-off times each corner in a run
# of its own. With the fast corner defined too, the output link's paths to
# the falling edge of out_clk came out 3 ns worse than sign-off's.
define_corners slow
foreach lib $::env(RC_LIBS) {
  read_liberty -corner slow $lib
}

# the layout tool reads its own database, global routes included
if { [info exists ::env(RC_ODB)] } {
  read_db $::env(RC_ODB)
} else {
  foreach lef $::env(RC_LEFS) {
    read_lef $lef
  }
  read_def $::env(RC_DEF)
}
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# worst setup slack at the slow corner over the path groups ending at the pin
proc endpoint_slack { pin } {
  set worst ""
  set ends [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc find_endpoint { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# a parasitics file line by line, without the lines of other corners
proc source_corner { path corner } {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { [regexp -- {-corner\s+(\S+)} $line -> name] && $name ne $corner } {
      continue
    }
    uplevel #0 $line
  }
  close $file
}

set report [open $::env(RC_REPORT) w]

# sign-off's side: the extracted layout picks the endpoints
if { ![info exists ::env(RC_ENDPOINTS)] } {
  read_spef -corner slow $::env(RC_SPEF_DIR)/slow.spef
  set count $::env(RC_COUNT)
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
    }
  }
  set ends [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr { 2 * $count - 1 }]]
  puts $report "section signoff"
  foreach {name slack} $ends {
    puts $report [format "%.4f %s" $slack $name]
  }
  puts $report "end signoff [expr { [llength $ends] / 2 }]"
  close $report
  exit
}

# the flow's side: each parasitics file in turn on the flow's global routes
set names {}
set file [open $::env(RC_ENDPOINTS)]
foreach line [split [read $file] \n] {
  if { [regexp {^-?[0-9.]+ (\S+)$} $line -> name] } {
    lappend names $name
  }
}
close $file
if { [llength $names] == 0 } {
  error "no endpoints in $::env(RC_ENDPOINTS)"
}

# a DEF carries no global routes, so they are made again with the flow's
# layer settings
if { [info exists ::env(RC_FASTROUTE)] } {
  source $::env(RC_FASTROUTE)
  global_route -congestion_iterations 30
}

foreach {label parasitics} $::env(RC_PARASITICS) {
  source_corner $parasitics slow
  estimate_parasitics -global_routing
  puts $report "section $label"
  foreach name $names {
    set pin [find_endpoint $name]
    set slack ""
    if { $pin ne "" && $pin ne "NULL" } {
      set slack [endpoint_slack $pin]
    }
    if { $slack eq "" } {
      puts $report "missing $name"
    } else {
      puts $report [format "%.4f %s" $slack $name]
    }
  }
  puts $report "end $label [llength $names]"
}
close $report
