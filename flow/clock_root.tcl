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

# clk_core entry, in the channel between banks a and b below its pad
set pad [find_inst u_pad_clk_core]
set pad_x [ord::dbu_to_microns [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]]
set entry_y [expr {[ord::dbu_to_microns [$core yMax]] - 12}]
set entry [insert_buffer -net [[pad_net u_pad_clk_core] getName] -buffer_cell sg13g2_buf_16 \
  -location [list $pad_x $entry_y] -buffer_name clk_core_entry -net_name clk_core_pad]

# clk_core root, in the gap between the coefficient pair and the result
# buffer at the centre of the core; the new buffer takes over the loads, so
# the root drives the pad's old net
set coef [find_inst *u_lane0?u_coef?u_macro]
set results [find_inst *u_position?u_results?u_macro]
set root_x [ord::dbu_to_microns [expr {([[$coef getBBox] xMax] + [[$results getBBox] xMin]) / 2}]]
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

# trees start at both roots and at the other two clock pads; neither clk_core
# tree may be delayed to the other's latency
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew 0.15 -no_tree_balance \
  -clk_nets [list $::clock_root_net $::sram_clock_net [[pad_net u_pad_adc_clk] getName] \
  [[pad_net u_pad_spi_sck] getName]]]
if { [env_var_exists_and_non_empty CTS_BUF_DISTANCE] } {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
