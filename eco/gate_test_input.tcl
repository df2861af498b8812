source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set moves_file [open $::env(ECO_OUT)/moves.txt w]
set max_fanout 8

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_repeater { iterm } {
  return [expr {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]}]
}

proc is_gate_test { iterm } {
  return [expr {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]
    && [[$iterm getMTerm] getName] eq "SCE"}]
}

proc loads { net } {
  return [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]
}

# buffer tree below a pad: every net with its inversion against the pad
proc tree { pad } {
  set root [[$::block findInst $pad] findITerm p2c]
  set parity [dict create [[$root getNet] getName] 0]
  set queue [list [$root getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      if { ![is_repeater $iterm] } continue
      set next [output_net [$iterm getInst]]
      if { $next eq "NULL" } continue
      set inverts [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]
      dict set parity [$next getName] [expr {[dict get $parity [$net getName]] ^ $inverts}]
      lappend queue $next
    }
  }
  return $parity
}

# a net whose loads, through repeaters, are all gate test inputs
set gates_only [dict create]
proc feeds_gates_only { net } {
  set name [$net getName]
  if { [dict exists $::gates_only $name] } {
    return [dict get $::gates_only $name]
  }
  set result 1
  foreach iterm [loads $net] {
    if { [is_gate_test $iterm] } continue
    if { [is_repeater $iterm] && [feeds_gates_only [output_net [$iterm getInst]]] } continue
    set result 0
  }
  dict set ::gates_only $name $result
  return $result
}

proc gates_below { net } {
  set count 0
  foreach iterm [loads $net] {
    if { [is_gate_test $iterm] } {
      incr count
    } else {
      incr count [gates_below [output_net [$iterm getInst]]]
    }
  }
  return $count
}

# pins to move
# On every test_mode net that still feeds something other than gates, each
# gate test input and each repeater whose whole branch feeds only gate test
# inputs moves to scan_en, at the inversion that the branch expects.
set test_tree [tree u_pad_test_mode]
set scan_tree [tree u_pad_scan_en]
set moves {}
dict for {name parity} $test_tree {
  set net [$block findNet $name]
  if { [feeds_gates_only $net] } continue
  foreach iterm [loads $net] {
    if { [is_gate_test $iterm] } {
      lappend moves [list $iterm $parity 1]
    } elseif { [is_repeater $iterm] && [feeds_gates_only [output_net [$iterm getInst]]] } {
      lappend moves [list $iterm $parity [gates_below [output_net [$iterm getInst]]]]
    }
  }
}
set gates [llength [lmap inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } continue
  set inst
}]]
set moved_gates 0
foreach move $moves {
  incr moved_gates [lindex $move 2]
}
if { $moved_gates != $gates } {
  error "the moves reach $moved_gates of $gates clock gates"
}

# scan_en branches with room under the fanout limit, nearest pin first
# Distance is from the moving pin to the nearest pin already on the branch,
# where the new wire will join it.
set room [dict create]
set candidates {}
dict for {name parity} $scan_tree {
  set net [$block findNet $name]
  dict set room $name [expr {$max_fanout - [llength [loads $net]]}]
  set points [lmap iterm [$net getITerms] { $iterm getAvgXY }]
  foreach move $moves {
    lassign $move iterm wanted
    if { $parity != $wanted } continue
    lassign [$iterm getAvgXY] - x y
    set distance inf
    foreach point $points {
      lassign $point - px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    lappend candidates [list $distance [pin_name $iterm] $name]
  }
}
set assigned [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance pin name
  if { [dict exists $assigned $pin] || [dict get $room $name] <= 0 } continue
  dict set assigned $pin [list $name $distance]
  dict incr room $name -1
}

# rewiring
set dbu [$block getDbUnitsPerMicron]
set changed [dict create]
foreach move $moves {
  lassign $move iterm parity count
  set pin [pin_name $iterm]
  if { ![dict exists $assigned $pin] } {
    error "no scan_en branch with room for $pin"
  }
  lassign [dict get $assigned $pin] name distance
  set old [$iterm getNet]
  set new [$block findNet $name]
  dict set changed [$old getName] 1
  dict set changed $name 1
  $iterm disconnect
  $iterm connect $new
  puts $moves_file [format "%s %s -> %s inverted %d gates %d distance %.1f um fanout %d" \
    $pin [$old getName] $name $parity $count [expr {$distance / double($dbu)}] [llength [loads $new]]]
}
close $moves_file

# test_mode repeaters left without a load
set unloaded 0
dict for {name parity} $test_tree {
  if { [llength [loads [$block findNet $name]]] == 0 } {
    incr unloaded
  }
}
puts $report "rewired: [llength $moves] pins, [llength [dict keys $changed]] nets, $gates gates on scan_en,\
  $unloaded test_mode nets left without a load"

# routing of the changed nets
# The metal fill is taken out, because it shuts pins in (DRT-0073), and put
# back once the nets are routed.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
global_route -start_incremental
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 0

set antennas [check_antennas]
density_fill -rules $::env(FILL_CONFIG)
drt::check_drc -output_file $::env(ECO_OUT)/eco_drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set routed [design_is_routed]

puts $report "round 1: nets routed again [llength [dict keys $changed]]; added 0, resized 0, moved 0, removed 0;\
  $violations router violations, $antennas antenna violations, routed $routed"
close $report
if { $violations > 0 || $antennas > 0 || !$routed } {
  error "the rewired nets left $violations router violations and $antennas antenna violations, routed $routed"
}

# the finish step's inputs, and the constraints that the final layout keeps
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
