set chain_count 8
set scan_inputs {
  u_pad_adc_a_0 u_pad_adc_a_1 u_pad_adc_a_2 u_pad_adc_a_3
  u_pad_adc_a_4 u_pad_adc_a_5 u_pad_adc_a_6 u_pad_adc_b_0
}
set scan_outputs {
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
}
# first stage of sync_2ff and reset_sync, also inside async_fifo and toggle_sync
set synchronizer_pattern {[./]stage(\[[0-9]+\])?([$]|$)}
set band_height 30.24

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_net { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 301 "no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell { master name x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [new_net "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# clock root and inversion parity of a flop, traced back through buffers,
# inverters and clock gates to a pad or a port
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match sg13g2_IOPad* $master] } {
      return [list [$cell getName] $inverted]
    } elseif { [string match sg13g2_inv_* $master] } {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list [expr {$net eq "NULL" ? "none" : [$net getName]}] $inverted]
}

# scan flops by clock domain and edge
set groups {}
foreach inst [$block getInsts] {
  # spare flops (flow/spare_cells.tcl) stay out of the chains
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    dict lappend groups [clock_domain $inst] $inst
  }
}

# each group in bands across the core, snaking east and west; the groups
# alternate north to south and south to north, so that a chain passes from
# one clock's group to the next between neighbouring flops
set order {}
set direction -1
foreach key [lsort [dict keys $groups]] {
  set keyed {}
  foreach inst [dict get $groups $key] {
    lassign [$inst getLocation] x y
    set band [expr {$direction * int([ord::dbu_to_microns $y] / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list $key [lindex $item 2]]
  }
  set direction [expr {-$direction}]
  utl::info FLW 302 "scan group [lindex $key 0] [expr {[lindex $key 1] ? {falling} : {rising}}]: [llength [dict get $groups $key]] flops"
}
set flop_count [llength $order]
if { $flop_count < $chain_count } {
  utl::error FLW 303 "only $flop_count scan flops"
}

# eight slices of the order, sizes within one flop
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $flop_count / $chain_count}]
  set last [expr {($c + 1) * $flop_count / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# no chain ends on a synchronizer's first stage: the last other flop of the
# final group moves to the end
set fixed {}
foreach chain $chains {
  set end [lindex $chain end]
  if { [regexp $synchronizer_pattern [[lindex $end 1] getName]] } {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      set item [lindex $chain $k]
      if { [lindex $item 0] eq [lindex $end 0]
           && ![regexp $synchronizer_pattern [[lindex $item 1] getName]] } {
        set chain [concat [lreplace $chain $k $k] [list $item]]
        break
      }
    }
    if { [regexp $synchronizer_pattern [[lindex $chain end 1] getName]] } {
      utl::error FLW 304 "chain ends on synchronizer stage [[lindex $chain end 1] getName]"
    }
  }
  lappend fixed $chain
}
set chains $fixed

# stitch; a lockup latch, open while the launching clock is low, sits where
# a chain passes from a rising-edge flop to a rising-edge flop of another
# clock tree. A change of edge already leaves half a period between launch
# and capture, and a latch there would only add a shift cycle and a hold race.
# a cell at the core edge next to a pad
proc edge_cell { master name pad_name pin } {
  set block [ord::get_db_block]
  set pad [$block findInst $pad_name]
  lassign [[$pad findITerm $pin] getAvgXY] - x y
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 5]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [new_cell $master $name $x $y]
}

set test_mode [pin_net u_pad_test_mode p2c]
set lockups 0
for {set c 0} {$c < $chain_count} {incr c} {

  # the chain input passes only in test mode, so that the converter pad's
  # functional timing does not reach the first flop's scan data pin
  set pad_name [lindex $scan_inputs $c]
  set gate [edge_cell sg13g2_and2_1 "scan_in_gate_$c" $pad_name p2c]
  [$gate findITerm A] connect [pin_net $pad_name p2c]
  [$gate findITerm B] connect $test_mode
  set source [output_net $gate X]
  set previous {}
  foreach item [lindex $chains $c] {
    lassign $item key inst
    set previous_key [lindex $previous 0]
    if { $previous ne {} && [lindex $previous_key 0] ne [lindex $key 0]
         && ![lindex $previous_key 1] && ![lindex $key 1] } {
      set launch [lindex $previous 1]
      lassign [$launch getLocation] x y
      set latch [new_cell sg13g2_dllrq_1 "scan_lockup_${c}_$lockups" $x $y]
      set tie [new_cell sg13g2_tiehi "scan_lockup_tie_${c}_$lockups" $x $y]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set source [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] connect $source
    set source [output_net $inst Q]
    set previous $item
  }

  # the out_data pad takes the chain in test mode; the multiplexer sits at
  # the core edge next to the pad, so that the functional path keeps its length
  set pad [$block findInst [lindex $scan_outputs $c]]
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [edge_cell sg13g2_mux2_1 "scan_out_mux_$c" [lindex $scan_outputs $c] c2p]
  $pad_input disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $source
  [$mux findITerm S] connect $test_mode
  $pad_input connect [output_net $mux X]
  utl::info FLW 305 "scan chain $c: [llength [lindex $chains $c]] flops"
}
utl::info FLW 306 "scan chains: $chain_count, flops $flop_count, lockup latches $lockups"

# scan enable tree: eight loads a buffer, in chain order so that each
# buffer serves neighbours
proc buffer_level { loads level } {
  set drivers {}
  for {set k 0} {$k < [llength $loads]} {incr k 8} {
    set group [lrange $loads $k [expr {$k + 7}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
    }
    set index [llength $drivers]
    set buffer [new_cell sg13g2_buf_4 "scan_en_buf_${level}_$index" \
      [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set net [new_net "scan_en_${level}_$index"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

set scan_en [pin_net u_pad_scan_en p2c]
set loads {}
foreach chain $chains {
  foreach item $chain {
    lappend loads [[lindex $item 1] findITerm SCE]
  }
}
set level 0
while { [llength $loads] > 8 } {
  set loads [buffer_level $loads $level]
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_en
}
utl::info FLW 307 "scan enable tree: $level levels"
global_connect
