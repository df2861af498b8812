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

# tree settings
# Leaves aim at a slew of 0.18 ns at the slow corner, where a buf_2 drives
# eight clock pins within 100 um; a flop's clock-pin energy changes by 3%
# from 0.1 to 0.33 ns. The builder's own skew bound, slew aim and buffer
# choice come from CLOCK_TREE_ARGS.
set cluster [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]

proc held_cells { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend cells $inst
      lappend cells {*}[held_cells [[$inst findITerm X] getNet]]
    }
  }
  return $cells
}

proc hold_tree { nets } {
  set cells {}
  foreach net $nets {
    lappend cells {*}[held_cells [[ord::get_db_block] findNet $net]]
  }
  set_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
  return [llength $cells]
}

# gate branches
# Each gate moves to the centre of the clock pins it drives and its branch is
# built first and held, so that the main tree is balanced against the
# branch's insertion delay as built. The gate, a strength-1 cell, then drives
# one buffer beside it.
set gate_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { $xs eq "" } {
    utl::error FLW 205 "clock gate [$inst getName] drives nothing"
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend gate_nets [$net getName]
}
global_connect
detailed_placement
clock_tree_synthesis {*}$cluster {*}$::env(CLOCK_TREE_ARGS) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -clk_nets $gate_nets
utl::info FLW 206 "clock gates: [llength $gate_nets], with [hold_tree $gate_nets] branch cells held"

# sram tree
# Twelve pins on eight macros across the core, on strong buffers and a tight
# skew bound, so that each macro's advance follows the one root delay.
clock_tree_synthesis {*}$cluster {*}$::env(SRAM_TREE_ARGS) -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -clk_nets [list $::sram_clock_net]
utl::info FLW 207 "sram clock tree: [hold_tree [list $::sram_clock_net]] cells held"

# main trees
# The register tree and both adc_clk trees from their roots and the spi_sck
# tree from its pad, in one call, each balanced on its own. Clusters of at
# most eight pins within 100 um on buf_2 or buf_4, and buf_8 or buf_16 above
# them, every level but the leaves on the builder's non-default rule.
set ::env(CTS_ARGS) [list {*}$cluster {*}$::env(CLOCK_TREE_ARGS) {*}$::env(MAIN_TREE_ARGS) \
  -sink_clustering_max_diameter 100 -apply_ndr full \
  -tree_buf {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4} \
  -clk_nets [list $::clock_root_net $::adc_rise_net $::adc_fall_net [[pad_net u_pad_spi_sck] getName]]]
if { [env_var_exists_and_non_empty CTS_BUF_DISTANCE] } {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
