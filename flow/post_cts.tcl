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

proc insert_delay { iterm cell name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x [expr {$y - 4000}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_delay { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# sram clock advance
# Every sram must be clocked 0.8 to 1.0 ns ahead of the registers around it,
# which covers the macros' input hold (up to 1.03 ns at the slow corner) and
# gives the read data that time. Routing has moved the advance 0.05 to 0.08
# ns down from these placement estimates, so the mean is brought to within
# 0.03 ns of 0.95 ns. Each step puts one buffer in front of the later tree's
# root, of the size that lands nearest, and the whole tree follows it.
set macros {}
foreach pin $::sram_clock_pins {
  dict lappend macros [file dirname $pin] $pin
}
set registers {}
dict for {name pins} $macros {
  dict set registers $name [sram_registers $name]
}

proc sram_advance { macros registers } {
  set advances {}
  dict for {name pins} $macros {
    lappend advances [expr {[mean_arrival [dict get $registers $name]] - [mean_arrival [get_pins $pins]]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}] \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

set register_root [[[$block findNet $::clock_root_net] getFirstOutput] getInst]
set sram_root [[[$block findNet $::sram_clock_net] getFirstOutput] getInst]
set target 0.95
set delays 0
for {set step 0} {$step < 8} {incr step} {
  lassign [sram_advance $macros $registers] advance low high
  utl::info FLW 301 [format "sram clock advance %.3f ns (%.3f to %.3f)" $advance $low $high]
  if { abs($advance - $target) <= 0.03 } {
    break
  }
  set root [expr {$advance < $target ? $register_root : $sram_root}]
  set best ""
  set error [expr {abs($advance - $target)}]
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    set buffer [insert_delay [$root findITerm A] $cell clock_advance_trial]
    estimate_parasitics -placement
    set trial [lindex [sram_advance $macros $registers] 0]
    remove_delay $buffer
    if { abs($trial - $target) < $error } {
      set error [expr {abs($trial - $target)}]
      set best $cell
    }
  }
  if { $best eq "" } {
    estimate_parasitics -placement
    break
  }
  insert_delay [$root findITerm A] $best clock_advance_$delays
  incr delays
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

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
