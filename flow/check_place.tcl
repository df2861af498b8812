source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures {}
set lines {}

# constraints: every object named in the sdc exists
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages \n] {
  if { [regexp {not found|matches nothing|no objects} $line] } {
    lappend failures "sdc: [string trim $line]"
  }
}

# every endpoint is timed; check_setup also lists endpoints that only a
# set_max_delay bounds, and the output port that carries the forwarded clock
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained 0
foreach line [lrange [split $setup_messages \n] 1 end] {
  set endpoint [string trim $line]
  if { $endpoint eq "" || $endpoint in $clock_ports } {
    continue
  }
  set object [get_pins -quiet $endpoint]
  if { $object eq "" } {
    set object [get_ports -quiet $endpoint]
  }
  sta::redirect_string_begin
  report_checks -to $object -unconstrained -format end
  if { [regexp {group unconstrained} [sta::redirect_string_end]] } {
    lappend failures "timing: unconstrained endpoint $endpoint"
    incr unconstrained
  }
}
lappend lines "unconstrained endpoints: $unconstrained"

# macros: placed and fixed, inside the core, on the grid, R0 or MX, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if { [lsearch {FIRM FIXED LOCKED} [$inst getPlacementStatus]] < 0 } {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if { $a ne $b && [string compare [$a getName] [$b getName]] < 0 } {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
           && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
        lappend failures "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
}
lappend lines "macros: [llength $macros]"

# supplies: every supply pin of every cell, macro and pad is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      incr open_supplies
      if { $open_supplies <= 20 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
lappend lines "unconnected supply pins: $open_supplies"

if { [llength $failures] } {
  set report [open $::env(REPORT_FILE).failed w]
  puts $report [join [concat $lines $failures] \n]
  close $report
  utl::error FLW 401 "placement check failed: [llength $failures] findings"
}
set report [open $::env(REPORT_FILE) w]
puts $report [join [concat $lines [list "placement check passed"]] \n]
close $report
