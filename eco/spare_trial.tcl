source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
set max_fanout 8

proc loads { net } {
  return [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "no register $name"
  }
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net of the same value as net, through buffers, with room for one more
# load, nearest the point
proc net_with_room { net point } {
  set best NULL
  set best_distance inf
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [llength [loads $current]] < $::max_fanout } {
      set source [driver $current]
      set d [distance [centre [$source getInst]] $point]
      if { $d < $best_distance } {
        set best $current
        set best_distance $d
      }
    }
    foreach iterm [loads $current] {
      if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if { $best eq "NULL" } {
    error "no net of [$net getName] has room for another load"
  }
  return $best
}

# root pad and whether a clock gate lies between, for a clock or reset net
proc tree_root { net } {
  set gated 0
  while { $net ne "NULL" } {
    set source [driver $net]
    if { $source eq "NULL" } {
      return [list [$net getName] $gated]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $gated]
    }
  }
}

# a net of the same tree as the pin's, ungated, with room, nearest the point
proc leaf_with_room { pin point kind } {
  set root [tree_root [$pin getNet]]
  set best NULL
  set best_distance inf
  foreach net [$::block getNets] {
    set pins [loads $net]
    if { [llength $pins] >= $::max_fanout || [llength $pins] == 0 } continue
    if { [lsearch -exact [lmap iterm $pins { [$iterm getMTerm] getName }] $kind] < 0 } continue
    if { [tree_root $net] ne [list [lindex $root 0] 0] } continue
    set d [distance [centre [[driver $net] getInst]] $point]
    if { $d < $best_distance } {
      set best $net
      set best_distance $d
    }
  }
  if { $best eq "NULL" } {
    error "no ungated $kind net of [lindex $root 0] has room"
  }
  return $best
}

# free spare cells: every input on its group's tie net, no output load
proc spare_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]] } {
      return 0
    }
  }
  return 1
}

# spare groups by their distance from the point
proc groups_near { point } {
  set centres [dict create]
  foreach inst [$::block getInsts] {
    if { ![regexp {^spare_(g[0-9]+)_} [$inst getName] - group] } continue
    dict lappend centres $group [centre $inst]
  }
  set order {}
  dict for {group points} $centres {
    set x [expr {([tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]] + [tcl::mathfunc::max {*}[lmap p $points {lindex $p 0}]]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]] + [tcl::mathfunc::max {*}[lmap p $points {lindex $p 1}]]) / 2}]
    lappend order [list [distance [list $x $y] $point] $group]
  }
  return [lmap item [lsort -real -index 0 $order] { lindex $item 1 }]
}

set taken [dict create]
proc take_spare { kind {only {}} } {
  foreach group [expr {$only eq "" ? $::groups : [list $only]}] {
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if { ![string match spare_${group}_${kind}_* $name] } continue
      if { [dict exists $::taken $name] || ![spare_free $inst] } continue
      dict set ::taken $name 1
      $inst setDoNotTouch 0
      return $inst
    }
  }
  error "no free spare $kind"
}

set changed [dict create]
proc note_net { net } {
  dict set ::changed [$net getName] 1
}

# input pin of a spare onto a net, off its tie
proc connect_input { inst pin net } {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  note_net $tie
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $net
  note_net $net
}

# new net on a spare's output
proc output { inst pin name } {
  set net [odb::dbNet_create $::block eco_trial_$name]
  [$inst findITerm $pin] connect $net
  note_net $net
  return $net
}

# the registers that the change reads and writes
set return_flop [register {u_core.u_spi.return_data[8]$_DFF_PN0_}]
set sticky_flop [register {u_core.u_spi.sticky[0]$_DFF_PN0_}]
set here [centre $return_flop]
set groups [groups_near $here]

proc q_near { name } {
  return [net_with_room [[[register $name] findITerm Q] getNet] $::here]
}
for {set bit 0} {$bit < 15} {incr bit} {
  set address($bit) [q_near "u_core.u_spi.u_frontend.held_addr\[$bit\]\$_DFFE_PN0P_"]
}
set data8 [q_near {u_core.u_spi.u_frontend.held_data[8]$_DFFE_PN0P_}]
set held_write [q_near {u_core.u_spi.u_frontend.held_write$_DFFE_PN0P_}]
set toggle [q_near {u_core.u_spi.u_request.u_sync.q$_DFF_PN0_}]
set toggle_last [q_near {u_core.u_spi.u_request.target_last$_DFF_PN0_}]
set ramp_synced [q_near {u_core.u_ramp_sync.q$_DFF_PN0_}]
set ramp_last [q_near {u_core.ramp_last$_DFF_PN0_}]

# the new register: STATUS[8], ramp_seen
set flop [take_spare sdfrbpq_1]
set seen [output $flop Q seen]
set clock [leaf_with_room [$sticky_flop findITerm CLK] [centre $flop] CLK]
set reset [leaf_with_room [$sticky_flop findITerm RESET_B] [centre $flop] RESET_B]
connect_input $flop CLK $clock
connect_input $flop RESET_B $reset

# request, write and read
set cell [take_spare xor2_1]
connect_input $cell A $toggle
connect_input $cell B $toggle_last
set request [output $cell X request]
set cell [take_spare and2_1]
connect_input $cell A $request
connect_input $cell B $held_write
set write [output $cell X write]
set cell [take_spare nor2b_1]
connect_input $cell A $held_write
connect_input $cell B_N $request
set read [output $cell Y read]

# ramp_start_pulse
set cell [take_spare nor2b_1]
connect_input $cell A $ramp_last
connect_input $cell B_N $ramp_synced
set ramp_pulse [output $cell Y ramp_pulse]

proc group_of { inst } {
  regexp {^spare_(g[0-9]+)_} [$inst getName] - group
  return $group
}

# held_addr = 2
# A group holds one nor4_1, whose output is too weak for a wire to another
# group (3.19 ns of slew at the slow corner on a first try): a nor4_1 away
# from the nand4_1 that takes it drives its own group's buf_2.
set merge_zero [take_spare nand4_1]
set index 0
foreach bits {{14 13 12 11} {10 9 8 7} {6 5 4 3}} {
  set cell [take_spare nor4_1]
  foreach pin {A B C D} bit $bits {
    connect_input $cell $pin $address($bit)
  }
  if { [group_of $cell] eq [group_of $merge_zero] } {
    set zero($index) [output $cell Y address_zero_$index]
  } else {
    set repeater [take_spare buf_2 [group_of $cell]]
    connect_input $repeater A [output $cell Y address_zero_${index}_local]
    set zero($index) [output $repeater X address_zero_$index]
  }
  incr index
}
set cell [take_spare nor2_1]
connect_input $cell A $address(2)
connect_input $cell B $address(0)
set zero(3) [output $cell Y address_zero_3]
foreach pin {A B C D} index {0 1 2 3} {
  connect_input $merge_zero $pin $zero($index)
}
set high_zero [output $merge_zero Y address_high_nonzero]
set cell [take_spare inv_1]
connect_input $cell A $address(1)
set bit1_low [output $cell Y address_bit1_low]
set cell [take_spare nor2_1]
connect_input $cell A $high_zero
connect_input $cell B $bit1_low
set status_address [output $cell Y status_address]

# next state: ramp_pulse | (seen & ~(write & status_address & held_data[8]))
set cell [take_spare nand3_1]
connect_input $cell A $status_address
connect_input $cell B $write
connect_input $cell C $data8
set keep [output $cell Y keep]
set cell [take_spare a21o_1]
connect_input $cell A1 $seen
connect_input $cell A2 $keep
connect_input $cell B1 $ramp_pulse
set next [output $cell X next]
connect_input $flop D $next

# read term into return_data[8]: old D | (status_address & seen & read)
set cell [take_spare and2_1]
connect_input $cell A $seen
connect_input $cell B $read
set seen_read [output $cell X seen_read]
set merge [take_spare a21o_1]
set return_pin [$return_flop findITerm D]
set old_return [$return_pin getNet]
note_net $old_return
$return_pin disconnect
connect_input $merge A1 $status_address
connect_input $merge A2 $seen_read
connect_input $merge B1 $old_return
set new_return [output $merge X return_data_8]
$return_pin connect $new_return

# the used spares stay out of reach of later repairs
dict for {name -} $taken {
  [$block findInst $name] setDoNotTouch 1
}

set fanout_misses 0
dict for {name -} $changed {
  if { [llength [loads [$block findNet $name]]] > $max_fanout } {
    incr fanout_misses
    puts $report "net $name: [llength [loads [$block findNet $name]]] loads, above $max_fanout"
  }
}
puts $report "spares used: [llength [dict keys $taken]]: [lsort [dict keys $taken]]"
puts $report "register u_core.u_spi.ramp_seen: [$flop getName]"
puts $report "clock: [$clock getName] ([llength [loads $clock]] loads); reset: [$reset getName] ([llength [loads $reset]] loads)"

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
if { $violations > 0 || $antennas > 0 || !$routed || $fanout_misses > 0 } {
  error "the trial left $violations router violations, $antennas antenna violations and $fanout_misses fanout misses,\
    routed $routed"
}

# the finish step's inputs, and the constraints that the final layout keeps
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
