# Scan capture timing of a routed layout at one corner, on OpenROAD's
# extraction. It times scan_en into the clock gates' test inputs and the
# flops' scan enables, and reports every path of the capture cycle, with the
# slew, capacitance and fanout of each net of the scan_en and test_mode
# trees. Exit status 1 when a scan_en path or a tree net fails.
define_corners $::env(CAPTURE_CORNER)
foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CAPTURE_LEFS) {
  read_lef $lef
}
read_def $::env(CAPTURE_DEF)
read_spef $::env(CAPTURE_SPEF)
foreach sdc $::env(CAPTURE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(CAPTURE_REPORT) w]
set failed 0

# worst slack and the number of endpoints among pins that paths reach
proc endpoint_slack { kind pins args } {
  set worst ""
  set ends [dict create]
  if { [llength $pins] == 0 } {
    return [list $worst 0]
  }
  foreach path [find_timing_paths {*}$args -to $pins -path_delay $kind -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [list $worst [dict size $ends]]
}

# endpoints of scan_en
set gate_pins {}
set flop_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_slgcp_* $master] } {
    lappend gate_pins [get_pins [$inst getName]/SCE]
  } elseif { [string match sg13g2_sdf* $master] && ![string match spare_* [$inst getName]] } {
    # spare flops (flow/spare_cells.tcl) have their scan enable on a tie cell
    lappend flop_pins [get_pins [$inst getName]/SCE]
  }
}
if { [llength $gate_pins] == 0 || [llength $flop_pins] == 0 } {
  error "no clock gate or scan flop found"
}

foreach {label pins} [list "clock gate test inputs" $gate_pins "flop scan enables" $flop_pins] {
  lassign [endpoint_slack max $pins -from [get_ports scan_en]] setup reached
  lassign [endpoint_slack min $pins -from [get_ports scan_en]] hold -
  puts $report [format "%s: %d of %d on scan_en, setup %s ns, hold %s ns" $label $reached [llength $pins] \
    [expr {$setup eq "" ? "none" : [format %.3f $setup]}] [expr {$hold eq "" ? "none" : [format %.3f $hold]}]]
  if { $reached != [llength $pins] || $setup eq "" || $setup < 0 || $hold eq "" || $hold < 0 } {
    set failed 1
  }
}

# every path of the capture cycle
proc worst_path { kind } {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

foreach kind {max min} check {setup hold} {
  set path [worst_path $kind]
  puts $report [format "capture cycle %s: %.3f ns, %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# buffer trees of scan_en and test_mode
proc tree_nets { pad } {
  set nets [list [[[$::block findInst $pad] findITerm p2c] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } continue
      if { ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } continue
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

foreach pad {u_pad_scan_en u_pad_test_mode} {
  set nets [tree_nets $pad]
  set fanout 0
  set loads 0
  set slew 0.0
  set violations 0
  foreach net $nets {
    set inputs [lmap iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set iterm
    }]
    set fanout [expr {max($fanout, [llength $inputs])}]
    foreach iterm $inputs {
      if { ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets [$net getName]]
    set text [sta::redirect_string_end]
    if { [string trim $text] ne "" } {
      incr violations
      puts $report $text
    }
  }
  puts $report [format "%s tree: %d nets, %d loads, largest fanout %d, largest slew %.3f ns,\
    %d nets over a slew, capacitance or fanout limit" $pad [llength $nets] $loads $fanout $slew $violations]
  if { $violations > 0 || $fanout > 8 } {
    set failed 1
  }
}

puts $report [expr {$failed ? "capture timing failed" : "capture timing met"}]
close $report
exit $failed
