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

# gated branches
# The branch below each clock gate is built before the tree, and the tree
# builder leaves it as it is, so a shallow branch can leave its registers
# early. Buffers in front of such a gate's clock pin bring its registers'
# mean arrival to within 0.1 ns of the ungated clk_core registers' at the
# slow corner.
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
      return $inst
    }
    if { ![string match sg13g2_buf_* $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set gated_pins {}
set ungated_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![get_property $pin is_register_clock] || "clk_core" ni [lmap c [get_property $pin clocks] {get_name $c}] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
    continue
  }
  set gate [clock_gate_of $iterm]
  if { $gate eq "" } {
    lappend ungated_pins $pin
  } else {
    dict lappend gated_pins [$gate getName] $pin
  }
}
set gate_master [[ord::get_db] findMaster sg13g2_buf_2]
set gate_delays 0
for {set step 0} {$step < 8} {incr step} {
  set target [mean_arrival $ungated_pins]
  set early {}
  dict for {name pins} $gated_pins {
    if { [mean_arrival $pins] < $target - 0.1 } {
      lappend early $name
    }
  }
  utl::info FLW 305 [format "gated branches: %d of %d early against %.3f ns" \
    [llength $early] [dict size $gated_pins] $target]
  if { [llength $early] == 0 } {
    break
  }
  foreach name $early {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $gate_master "clock_gate_delay_$gate_delays"]
    set delayed [odb::dbNet_create $block "clock_gate_delay_${gate_delays}_net"]
    incr gate_delays
    $delayed setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
global_connect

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

# adc_clk port registers
# The converter capture and link output registers must lie within 0.3 ns of
# their mean arrival, each measured by the edge that triggers it. Buffers at
# the root of the earlier adc_clk tree move the two means together at the
# slow corner. Delay cells there added over 1 ns each, as they drive the
# tree's first stage slowly.
proc edge_latency { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  foreach {- clock edge early late} [regexp -all -inline {\((\S+) ([v^])\) r ([0-9.]+):([0-9.]+)} $text] {
    set start [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$edge eq "v"}]]]
    return [list $edge [expr {($early + $late) / 2 - $start}]]
  }
  return {}
}

set port_cells [concat [get_fanout -from [get_ports {adc_a[*] adc_b[*] adc_c[*] adc_d[*] adc_ref[*]}] \
  -endpoints_only -only_cells] [get_fanin -to [get_ports {out_data[*]}] -startpoints_only -only_cells]]
set port_pins {}
foreach pin [get_pins -of_objects $port_cells] {
  if { [get_property $pin is_register_clock] && "adc_clk" in [lmap c [get_property $pin clocks] {get_name $c}] } {
    lappend port_pins $pin
  }
}
for {set step 0} {$step < 12} {incr step} {
  set times {^ {} v {}}
  foreach pin $port_pins {
    lassign [edge_latency $pin] edge time
    if { $edge ne "" } {
      dict lappend times $edge $time
    }
  }
  set rise [expr {[tcl::mathop::+ {*}[dict get $times ^]] / [llength [dict get $times ^]]}]
  set fall [expr {[tcl::mathop::+ {*}[dict get $times v]] / [llength [dict get $times v]]}]
  utl::info FLW 303 [format "adc_clk port registers: %d rising at %.3f ns, %d falling at %.3f ns" \
    [llength [dict get $times ^]] $rise [llength [dict get $times v]] $fall]
  set net [expr {$fall > $rise ? $::adc_rise_net : $::adc_fall_net}]
  if { abs($fall - $rise) < 0.1 || ($step > 0 && $net ne $delayed) } {
    break
  }
  set delayed $net
  lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns [expr {$x + 8000}]] [ord::dbu_to_microns $y]] \
    -buffer_name adc_clk_delay -net_name adc_clk_delay
  estimate_parasitics -placement
}

# spi_sck port registers
# In the shift mode one scan clock drives all three clock pads, and port
# registers must lie within 1.2 ns of their mean arrival. The spi_sck tree
# is about 1 ns shorter than the converter trees, so buffers at its root
# bring its port registers up to the converter port registers' mean; the
# 40 ns SPI budgets leave ample room for that latency.
set spi_cells [concat [get_fanout -from [get_ports {spi_cs_n spi_mosi}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports spi_miso] -startpoints_only -only_cells]]
set spi_pins {}
foreach pin [get_pins -of_objects $spi_cells] {
  if { [get_property $pin is_register_clock] && "spi_sck" in [lmap c [get_property $pin clocks] {get_name $c}] } {
    lappend spi_pins $pin
  }
}
set converter [expr {($rise + $fall) / 2}]
set spi_pad [[[ord::get_db_block] findInst u_pad_spi_sck] findITerm p2c]
for {set step 0} {$step < 12} {incr step} {
  set times {}
  foreach pin $spi_pins {
    lappend times [lindex [edge_latency $pin] 1]
  }
  set spi [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::info FLW 304 [format "spi_sck port registers: %d at %.3f ns, converter port registers at %.3f ns" \
    [llength $times] $spi $converter]
  if { $spi > $converter - 0.3 } {
    break
  }
  lassign [$spi_pad getAvgXY] - x y
  set top [[[ord::get_db_block] getCoreArea] yMax]
  insert_buffer -net [[$spi_pad getNet] getName] -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$top - 10000 - 8000 * $step}]]] \
    -buffer_name spi_sck_delay -net_name spi_sck_delay
  estimate_parasitics -placement
}

# repair with the built tree; port budgets follow it, so the constraints
# are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# hold in shift
# The converter pad nets also feed the capture registers, so they are held
# while the chain inputs get their hold cells behind the test-mode gates.
source $::env(SHIFT_MODE_TCL)
estimate_parasitics -placement
set pad_nets [get_nets -of_objects [get_pins u_pad_adc_*/p2c]]
set_dont_touch $pad_nets
repair_timing_helper
unset_dont_touch $pad_nets
detailed_placement
