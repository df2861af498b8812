source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set checks [open $::env(ECO_OUT)/eco_checks.rpt w]
set rounds $::env(ECO_ROUNDS)

# constraints on the built trees
# Revision B takes 8.333 ns and its limit of 1,500 instances. ECO_PERIOD sets
# revision A's period for its closing rounds, where ECO_LIMIT is none, and
# ECO_PERIOD with ECO_HOLD_UNCERTAINTY (clk_core only) set trial rounds on a
# layout that has to fail.
set period 8.333
if { [info exists ::env(ECO_PERIOD)] } {
  set period $::env(ECO_PERIOD)
}
set limit 1500
if { [info exists ::env(ECO_LIMIT)] } {
  set limit $::env(ECO_LIMIT)
}
set ::env(CORE_PERIOD) $period
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if { [info exists ::env(ECO_HOLD_UNCERTAINTY)] } {
  set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [get_clocks clk_core]
}
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# parasitics of the written DEF, one file per corner
# The layout tool's own extraction gives the unrouted pad nets 1.6 pF, and
# other nets about 12% more capacitance and far less resistance than
# sign-off's, so the rounds time on OpenROAD's extraction, scaled to each
# corner as sign-off scales it.
set extractor [auto_execok openroad]
if { $extractor eq "" } {
  error "openroad is not on the PATH"
}
set corner_parasitics [file normalize [file join [file dirname [info script]] .. scripts corner_parasitics.tcl]]
set ::env(PARASITICS_DEF) $::env(ECO_OUT)/6_final.def
set ::env(PARASITICS_DIR) $::env(ECO_OUT)/parasitics
file mkdir $::env(PARASITICS_DIR)

proc extract {} {
  exec {*}$::extractor -no_init -no_splash -threads $::env(NUM_CORES) -exit $::corner_parasitics \
    >& $::env(PARASITICS_DIR)/extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PARASITICS_DIR)/$corner.spef
  }
}

proc worst { kind corner } {
  return [format %.3f [worst_slack -scene $corner -$kind]]
}

# worst path of each check and corner
proc report_paths { file } {
  foreach kind {max max min min} check {setup setup hold hold} corner {slow fast slow fast} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    puts $file "  $check $corner [worst $kind $corner] ns:\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}

# master and place of every instance, for the change count
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc changes { before after } {
  set added 0
  set resized 0
  set moved 0
  dict for {name state} $after {
    if { ![dict exists $before $name] } {
      incr added
    } elseif { [lindex [dict get $before $name] 0] ne [lindex $state 0] } {
      incr resized
    } elseif { [lindex [dict get $before $name] 1] ne [lindex $state 1] } {
      incr moved
    }
  }
  set removed [llength [lmap name [dict keys $before] { if { [dict exists $after $name] } continue; set name }]]
  return [list $added $resized $moved $removed]
}

# the database is written before each extraction, which drops the router's patches
proc save {} {
  write_db $::env(ECO_OUT)/6_final.odb
  write_def $::env(ECO_OUT)/6_final.def
  write_verilog $::env(ECO_OUT)/6_final.v
}

proc reroute {} {
  detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 0
}

# clock groups that arrive early
# Revision A's closing rounds (ECO_GATE_DELAYS) time the tree on the final
# extraction, where a branch can come out earlier than the builder's estimate
# made it. A group of clk_core registers, those behind one clock gate or on
# one leaf of the main tree, whose earliest register reaches its clock more
# than 0.19 ns before the latest clk_core register at the slow corner, or
# 0.11 ns at the fast one (10 ps inside the skew targets), gets a buf_1 in
# front of the gate's clock pin or of the leaf's registers. That adds about
# 0.13 ns at the slow corner and 0.065 ns at the fast one, and is left out
# where it would take the group's latest register past the latest one.
proc clock_gate_of { iterm } {
  set net [$iterm getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_slgcp_1" } {
      return [$inst getName]
    }
    if { ![string match sg13g2_buf_* $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc early_groups {} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_register_clock] || "clk_core" ni [lmap c [get_property $pin clocks] {get_name $c}] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set gate [clock_gate_of $iterm]
    set key [expr {$gate eq "" ? [list leaf [[$iterm getNet] getName]] : [list gate $gate]}]
    dict lappend groups $key [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $pin]
  }
  set all [concat {*}[dict values $groups]]
  set slow_last [tcl::mathfunc::max {*}[lmap entry $all {lindex $entry 0}]]
  set fast_last [tcl::mathfunc::max {*}[lmap entry $all {lindex $entry 1}]]
  set early {}
  dict for {key entries} $groups {
    set slow [lmap entry $entries {lindex $entry 0}]
    set fast [lmap entry $entries {lindex $entry 1}]
    if { ([tcl::mathfunc::min {*}$slow] < $slow_last - 0.19 || [tcl::mathfunc::min {*}$fast] < $fast_last - 0.11) &&
         [tcl::mathfunc::max {*}$slow] + 0.14 <= $slow_last && [tcl::mathfunc::max {*}$fast] + 0.07 <= $fast_last } {
      lappend early [list {*}$key [lmap entry $entries {lindex $entry 2}]]
    }
  }
  return $early
}

save
extract
set early_groups {}
if { [info exists ::env(ECO_GATE_DELAYS)] } {
  set early_groups [early_groups]
  puts $report "early clock groups: [llength [lsearch -all -index 0 $early_groups gate]] gates,\
    [llength [lsearch -all -index 0 $early_groups leaf]] main tree leaves"
  foreach group $early_groups {
    puts $report "  [lindex $group 0] [lindex $group 1]: [llength [lindex $group 2]] registers"
  }
}
set start [snapshot]
puts $report "start: setup slow [worst max slow] ns, hold slow [worst min slow] ns, hold fast [worst min fast] ns\
  at $period ns"
puts $checks "start at $period ns"
report_paths $checks

# rounds: repair on the routed database, then legalize and reroute only what moved
for {set round 1} {$round <= $rounds} {incr round} {
  if { $early_groups eq "" && [worst max slow] >= 0 && [worst min slow] >= 0 && [worst min fast] >= 0 } {
    puts $report "round $round: setup and hold met, no instance changed"
    break
  }
  set before [snapshot]
  remove_fillers

  # The finished layout's metal fill shuts new cells' pins in (DRT-0073), so
  # it is taken out here and put back once the round is routed.
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  global_route -start_incremental
  foreach group $early_groups {
    lassign $group kind name pins
    if { $kind eq "gate" } {
      set inst [$block findInst $name]
      set load_pins [get_pins $name/CLK]
      set delay_name clock_gate_delay
    } else {
      set inst [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
      set load_pins $pins
      set delay_name clock_leaf_delay
    }
    lassign [$inst getLocation] x y
    insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_1 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 4000}]]] \
      -buffer_name $delay_name -net_name $delay_name
  }
  set early_groups {}
  repair_timing -setup -setup_margin 0.02 -skip_pin_swap
  repair_timing -hold -hold_margin 0.02

  # new and resized cells are legalized around fixed neighbours
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # wires of every net whose pins changed are routed again
  set after [snapshot]
  set touched 0
  dict for {name state} $after {
    if { [dict exists $before $name] && [dict get $before $name] eq $state } continue
    incr touched
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if { $touched > 0 } {
    reroute
  }

  # rerouted nets can break the antenna rules again
  for {set repair 1} {$repair <= 3 && [check_antennas] > 0} {incr repair} {
    repair_antennas
    reroute
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  density_fill -rules $::env(FILL_CONFIG)

  # the filled layout against the router's rules
  drt::check_drc -output_file $::env(ECO_OUT)/eco_drc.rpt
  set violations [[$block findMarkerCategory DRC] getMarkerCount]
  set antennas [check_antennas]
  set routed [design_is_routed]

  lassign [changes $before [snapshot]] added resized moved removed
  set count [expr {$added + $resized + $moved + $removed}]
  if { $count == 0 } {
    puts $report "round $round: no instance changed"
    break
  }
  save
  extract
  puts $report "round $round: added $added, resized $resized, moved $moved, removed $removed;\
    setup slow [worst max slow] ns, hold slow [worst min slow] ns, hold fast [worst min fast] ns"
  puts $checks "round $round: $violations router violations, $antennas antenna violations, routed $routed"
  report_paths $checks
  if { $violations > 0 || $antennas > 0 || !$routed } {
    close $report
    close $checks
    error "round $round left $violations router violations and $antennas antenna violations, routed $routed"
  }
}
lassign [changes $start [snapshot]] added resized moved removed
set changed [expr {$added + $resized + $moved + $removed}]
if { $limit eq "none" } {
  puts $report "all rounds: added $added, resized $resized, moved $moved, removed $removed ($changed)"
} else {
  puts $report "all rounds: added $added, resized $resized, moved $moved, removed $removed\
    ($changed of at most $limit)"
}
close $report
close $checks
