source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

# the constraints' fanout limit
set fanout_limit 8

proc inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc pin_net { name pin } {
  set net [[[inst $name] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "$name/$pin is not connected"
  }
  return $net
}

proc loads { net } {
  return [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the net of the same value as net, through buffers up to its source and
# down its whole tree, whose driver lies nearest the point and which has
# fewer than limit loads
proc nearest_copy { net point limit } {
  while { [string match sg13g2_buf_* [[[[driver $net] getInst] getMaster] getName]] } {
    set net [[[[driver $net] getInst] findITerm A] getNet]
  }
  set best NULL
  set best_distance inf
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [llength [loads $current]] < $limit } {
      set d [distance [centre [[driver $current] getInst]] $point]
      if { $d < $best_distance } {
        set best $current
        set best_distance $d
      }
    }
    foreach iterm [loads $current] {
      set cell [[[$iterm getInst] getMaster] getName]
      if { [string match sg13g2_buf_* $cell] } {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if { $best eq "NULL" } {
    error "no copy of [$net getName] with room for a load"
  }
  return $best
}

proc add_inst { master name point } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $inst eq "NULL" } {
    error "cannot create $name"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

# the DDR output registers of the link
set ddr_registers {}
for {set i 0} {$i < 8} {incr i} {
  lappend ddr_registers [inst "u_core.u_link.low_byte\[$i\]\$_DFF_PN0_"] \
    [inst "u_core.u_link.g_pin\[$i\].u_ddr.rise_half\$_DFF_PN0_"] \
    [inst "u_core.u_link.g_pin\[$i\].u_ddr.fall_half\$_DFF_NN0_"]
}
set xs [lmap inst $ddr_registers {lindex [centre $inst] 0}]
set ys [lmap inst $ddr_registers {lindex [centre $inst] 1}]
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# nets that the new reset synchronizer takes, from the adc side reset's own
set adc_clear [pin_net {u_core.u_adc_side_reset.stage$_DFF_PP0_} RESET_B]
set test_mode [pin_net u_core.u_adc_side_reset.u_bypass S]
set test_reset [pin_net u_core.u_adc_side_reset.u_bypass A1]
set processing_reset [pin_net u_core.u_proc_reset.u_bypass X]
set scan_enable [pin_net {u_core.u_adc_side_reset.stage$_DFF_PP0_} SCE]
set chain_in [pin_net {u_core.u_adc_side_reset.stage$_DFF_PP0_} Q]
set chain_next {}
foreach iterm [$chain_in getITerms] {
  if { [[$iterm getMTerm] getName] eq "SCD" } {
    lappend chain_next $iterm
  }
}
if { [llength $chain_next] != 1 } {
  error "the adc side reset's stage register feeds [llength $chain_next] scan inputs, not one"
}

# adc_clk leaf nearest the new registers with room for two
set adc_leaf NULL
set adc_leaf_distance inf
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*_adc_clk_rise* [$net getName]] || [llength [loads $net]] > $fanout_limit - 2 } {
    continue
  }
  set d [distance [centre [[driver $net] getInst]] $middle]
  if { $d < $adc_leaf_distance } {
    set adc_leaf $net
    set adc_leaf_distance $d
  }
}
if { $adc_leaf eq "NULL" } {
  error "no adc_clk leaf with room for two registers"
}

# fillers and metal fill out, so that the new cells find rows and pins
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
global_route -start_incremental

# reset synchronizer of the DDR output, beside the registers it clears
# Its clear is the adc side reset's clear and the processing reset. In test
# mode both are rst_n, so the clear is rst_n there as well.
set added {}
set touched {}
set clear [add_inst sg13g2_and2_1 ddr_reset_eco_clear $middle]
set tie [add_inst sg13g2_tiehi ddr_reset_eco_tie $middle]
set stage [add_inst sg13g2_sdfrbpq_1 {u_core.u_ddr_reset.stage$_DFF_PP0_} $middle]
set released [add_inst sg13g2_sdfrbpq_1 {u_core.u_ddr_reset.released$_DFF_PP0_} $middle]
set bypass [add_inst sg13g2_mux2_1 u_core.u_ddr_reset.u_bypass $middle]

# the clear's buffers, one for each eight registers in turn from south to north
set by_height [lsort -integer -index 1 [lmap register $ddr_registers {list $register [lindex [centre $register] 1]}]]
set clusters {}
for {set first 0} {$first < [llength $by_height]} {incr first $fanout_limit} {
  lappend clusters [lmap pair [lrange $by_height $first [expr {$first + $fanout_limit - 1}]] {lindex $pair 0}]
}
set buffers {}
foreach cluster $clusters {
  set cx [lmap inst $cluster {lindex [centre $inst] 0}]
  set cy [lmap inst $cluster {lindex [centre $inst] 1}]
  set point [list [expr {[tcl::mathop::+ {*}$cx] / [llength $cx]}] [expr {[tcl::mathop::+ {*}$cy] / [llength $cy]}]]
  lappend buffers [add_inst sg13g2_buf_4 ddr_reset_eco_buffer_[llength $buffers] $point]
}

set clear_net [add_net ddr_reset_eco_clear_n]
set tie_net [add_net ddr_reset_eco_high]
set stage_net [add_net u_core.u_ddr_reset.stage]
set released_net [add_net u_core.u_ddr_reset.released]
set reset_net [add_net u_core.ddr_rst_n]

connect $clear A [nearest_copy $adc_clear $middle $fanout_limit]
connect $clear B [nearest_copy $processing_reset $middle $fanout_limit]
connect $clear X $clear_net
connect $tie L_HI $tie_net
foreach register [list $stage $released] {
  connect $register CLK $adc_leaf
  connect $register RESET_B $clear_net
  connect $register SCE [nearest_copy $scan_enable $middle $fanout_limit]
}
connect $stage D $tie_net
connect $stage Q $stage_net
connect $released D $stage_net
connect $released Q $released_net
connect $bypass A0 $released_net
connect $bypass A1 [nearest_copy $test_reset $middle $fanout_limit]
connect $bypass S [nearest_copy $test_mode $middle $fanout_limit]
connect $bypass X $reset_net
foreach buffer $buffers cluster $clusters {
  set leaf [add_net ddr_reset_eco_leaf_[lsearch -exact $buffers $buffer]]
  connect $buffer A $reset_net
  connect $buffer X $leaf
  foreach register $cluster {
    connect $register RESET_B $leaf
  }
}

# buffers of the adc side reset that now drive nothing go, with their wires
set removed {}
set dangling 1
while { $dangling } {
  set dangling 0
  foreach net [lsort -unique $touched] {
    if { [lsearch -exact $removed [$net getName]] >= 0 || [llength [loads $net]] > 0 } {
      continue
    }
    set source [[driver $net] getInst]
    if { ![string match sg13g2_buf_* [[$source getMaster] getName]] } {
      continue
    }
    set input [[$source findITerm A] getNet]
    lappend removed [$net getName] [$source getName]
    lappend touched $input
    odb::dbInst_destroy $source
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    set touched [lmap item $touched { if { $item eq $net } continue; set item }]
    set dangling 1
    break
  }
}

# scan chain: the two registers follow the adc side reset's stage register
set next_inst [[lindex $chain_next 0] getInst]
connect $released SCD $chain_in
connect $stage SCD $released_net
connect $next_inst SCD $stage_net

# new cells are legalized around fixed neighbours
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 } {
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

# every net whose pins changed is routed again
foreach net [lsort -unique $touched] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/ddr_reset_route_drc.rpt -verbose 0
for {set repair 1} {$repair <= 3 && [check_antennas] > 0} {incr repair} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_OUT)/ddr_reset_route_drc.rpt -verbose 0
}

filler_placement $::env(FILL_CELLS)
global_connect
density_fill -rules $::env(FILL_CONFIG)

# the filled layout against the router's rules
drt::check_drc -output_file $::env(ECO_OUT)/ddr_reset_drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas]
set routed [design_is_routed]

puts $report "added [llength $added] cells: [lmap inst $added {$inst getName}]"
puts $report "rewired [llength $ddr_registers] DDR output registers to u_core.ddr_rst_n through [llength $buffers] buffers"
puts $report "clock leaf [$adc_leaf getName], scan chain before [$next_inst getName]"
puts $report "removed [expr {[llength $removed] / 2}] buffers that drove only DDR output registers: [lmap {net cell} $removed {set cell}]"
puts $report "nets touched: [llength [lsort -unique $touched]]"
puts $report "router violations $violations, antenna violations $antennas, routed $routed"
close $report
if { $violations > 0 || $antennas > 0 || !$routed } {
  error "the DDR reset change left $violations router violations and $antennas antenna violations, routed $routed"
}

write_db $::env(ECO_OUT)/6_final.odb
write_def $::env(ECO_OUT)/6_final.def
write_verilog $::env(ECO_OUT)/6_final.v
