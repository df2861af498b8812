set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers that launch into the macro's inputs or capture its read data
proc sram_registers { name } {
  set inputs [get_pins -quiet [list $name/?_ADDR* $name/?_DIN* $name/?_BM* $name/?_MEN $name/?_WEN $name/?_REN]]
  set outputs [get_pins -quiet $name/?_DOUT*]
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]]
  set clock_pins {}
  foreach pin [get_pins -of_objects $cells] {
    if { [get_property $pin is_register_clock] && ![string match $name/* [get_full_name $pin]] } {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# sram clock advance
# Every sram must be clocked 0.8 to 1.0 ns ahead of the registers around it,
# which covers the macros' input hold (up to 1.03 ns at the slow corner) and
# gives the read data that time. Buffers at the root of the later tree move
# the two trees apart until the mean advance lies in the middle of that range.
set macros {}
foreach pin $::sram_clock_pins {
  dict lappend macros [file dirname $pin] $pin
}
set registers {}
dict for {name pins} $macros {
  dict set registers $name [sram_registers $name]
}
set root [[[$block findNet $::clock_root_net] getFirstOutput] getInst]
lassign [$root getLocation] root_x root_y
for {set step 0} {$step < 12} {incr step} {
  set advances {}
  dict for {name pins} $macros {
    lappend advances [expr {[mean_arrival [dict get $registers $name]] - [mean_arrival [get_pins $pins]]}]
  }
  set advance [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}]
  utl::info FLW 301 [format "sram clock advance %.3f ns (%.3f to %.3f)" $advance \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
  if { $advance < 0.85 } {
    set net $::clock_root_net
  } elseif { $advance > 0.95 } {
    set net $::sram_clock_net
  } else {
    break
  }
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns [expr {$root_y - 8000 * ($step + 1)}]]] \
    -buffer_name clk_core_delay -net_name clk_core_delay
  estimate_parasitics -placement
}

# repair with the built tree; port budgets follow it, so the constraints
# are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
