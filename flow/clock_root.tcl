set block [ord::get_db_block]
set core [$block getCoreArea]

proc find_inst { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 201 "no instance matches $pattern"
}

proc pad_net { pad } {
  return [[[find_inst $pad] findITerm p2c] getNet]
}

# sram clock pins
# They get a tree of their own from a second root beside the register
# root, so that they can be clocked ahead of the registers around them.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend ::sram_clock_pins [$inst getName]/$name
      $iterm disconnect
    }
  }
}

# clk_core entry, at the mouth of the channel between banks a and b, which
# the pad lies beside
set bank_a [find_inst *u_acc_a?u_bank?u_macro]
set bank_b [find_inst *u_acc_b?u_bank?u_macro]
set entry_x [ord::dbu_to_microns [expr {([[$bank_a getBBox] xMax] + [[$bank_b getBBox] xMin]) / 2}]]
set entry_y [expr {[ord::dbu_to_microns [$core yMax]] - 12}]
set entry [insert_buffer -net [[pad_net u_pad_clk_core] getName] -buffer_cell sg13g2_buf_16 \
  -location [list $entry_x $entry_y] -buffer_name clk_core_entry -net_name clk_core_pad]

# clk_core root, on the core's centre line 40 um east of the coefficient
# pair, about 100 um east of the core's centre; the new buffer takes over
# the loads, so the root drives the pad's old net
set coef [find_inst *u_lane0?u_coef?u_macro]
set root_x [expr {[ord::dbu_to_microns [[$coef getBBox] xMax]] + 40}]
set root_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk [[$entry findITerm X] getNet]
set root [insert_buffer -net [$trunk getName] -buffer_cell sg13g2_buf_16 \
  -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_trunk]
set ::clock_root_net [[[$root findITerm X] getNet] getName]
set trunk [[$entry findITerm X] getNet]
foreach name $::sram_clock_pins {
  [[$block findInst [file dirname $name]] findITerm [file tail $name]] connect $trunk
}
set sram_root [insert_buffer -load_pins [get_pins $::sram_clock_pins] -buffer_cell sg13g2_buf_16 \
  -location [list $root_x [expr {$root_y + 8}]] -buffer_name sram_clock_root -net_name sram_clock]
set ::sram_clock_net [[[$sram_root findITerm X] getNet] getName]

# adc_clk roots beside its pad
# The input pad passes a falling edge about 0.7 ns later than a rising one at
# the slow corner. The falling-edge registers, behind the inverter, therefore
# get a tree of their own, and the later of the two trees is delayed at its
# root once both are built.
set rise_pins {}
set fall_pins {}
foreach iterm [[pad_net u_pad_adc_clk] getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if { [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
    lappend fall_pins $name
  } else {
    lappend rise_pins $name
  }
}
set pad [find_inst u_pad_adc_clk]
set adc_x [expr {[ord::dbu_to_microns [$core xMin]] + 12}]
set adc_y [ord::dbu_to_microns [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]]
set rise_root [insert_buffer -load_pins [get_pins $rise_pins] -buffer_cell sg13g2_buf_16 \
  -location [list $adc_x $adc_y] -buffer_name adc_clk_rise_root -net_name adc_clk_rise]
set fall_root [insert_buffer -load_pins [get_pins $fall_pins] -buffer_cell sg13g2_buf_8 \
  -location [list $adc_x [expr {$adc_y - 8}]] -buffer_name adc_clk_fall_root -net_name adc_clk_fall]
set ::adc_rise_net [[[$rise_root findITerm X] getNet] getName]
set ::adc_fall_net [[[$fall_root findITerm X] getNet] getName]

# trees start at both clk_core roots, both adc_clk roots and the spi_sck pad;
# no tree may be delayed to another's latency
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew 0.15 -no_tree_balance \
  -clk_nets [list $::clock_root_net $::sram_clock_net $::adc_rise_net $::adc_fall_net \
  [[pad_net u_pad_spi_sck] getName]]]
if { [env_var_exists_and_non_empty CTS_BUF_DISTANCE] } {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}

# clock gates
# The tree builder leaves every net behind a gate as it is, and a gate has
# the kit's fanout limit of eight. Each gate therefore moves to the centre of
# the clock pins behind it and gets levels of buffers of its own, one buffer
# for at most eight pins within 150 um, split in halves along the longer side.
# The tree builder's single call then balances the roots' trees against
# these branches.
proc span { pins } {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# clusters of at most eight pins, and at the registers no wider than
# max_span (dbu, half perimeter), since some groups lie across the core
proc pin_clusters { pins max_span } {
  set count [llength $pins]
  lassign [span $pins] width height
  if { $count <= 8 && ($count == 1 || $width + $height <= $max_span) } {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  if { $count <= 16 } {
    set half [expr {($count + 1) / 2}]
  } else {
    set half [expr {8 * ((($count + 7) / 8 + 1) / 2)}]
  }
  return [concat [pin_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
    [pin_clusters [lrange $sorted $half end] $max_span]]
}

proc centre { pins } {
  set x 0
  set y 0
  foreach pin $pins {
    set x [expr {$x + [lindex $pin 1]}]
    set y [expr {$y + [lindex $pin 2]}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc load_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] - x y
      lappend pins [list $iterm $x $y]
    }
  }
  return $pins
}

set gates 0
set gate_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  set pins [load_pins $net]
  if { [llength $pins] == 0 } {
    utl::error FLW 205 "clock gate [$inst getName] drives nothing"
  }
  lassign [centre $pins] x y
  $inst setLocation $x $y
  set level 0
  while { [llength $pins] > 8 || ($level == 0 && [tcl::mathop::+ {*}[span $pins]] > 150000) } {
    incr level
    set next {}
    foreach cluster [pin_clusters $pins [expr {$level == 1 ? 150000 : 1e12}]] {
      set cell [expr {$level == 1 && [tcl::mathop::+ {*}[span $cluster]] <= 60000 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set master [[ord::get_db] findMaster $cell]
      set name "clock_gate_buffer_$gate_buffers"
      incr gate_buffers
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      foreach pin $cluster {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lassign [centre $cluster] bx by
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      lassign [[$buffer findITerm A] getAvgXY] - ax ay
      lappend next [list [$buffer findITerm A] $ax $ay]
    }
    set pins $next
  }
}
global_connect
detailed_placement
utl::info FLW 206 "clock gates: $gates, with $gate_buffers buffers below them"
