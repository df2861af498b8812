source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(SDC_NAME)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# latency of a clock's rising edge at a pin, whichever edge the pin takes;
# max is the slow corner with late derates, min the fast corner with early
proc latency { pin kind } {
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  set values [lsearch -all -inline -not -regexp [list $rise $fall] {INF}]
  if { $values eq "" } {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc summary { pins kind } {
  set values {}
  foreach pin $pins {
    set value [latency $pin $kind]
    if { $value ne "" } {
      lappend values $value
    }
  }
  if { $values eq "" } {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc register_clock_pins { cells { skip "" } } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells] {
    if { [get_property $pin is_register_clock] && ($skip eq "" || ![string match $skip/* [get_full_name $pin]]) } {
      lappend pins $pin
    }
  }
  return $pins
}

set report [open $::env(REPORT_FILE) w]
puts $report "parasitics $parasitics, latencies in ns from the clock's source, derates included"
puts $report "slow: late arrivals at the slow corner, fast: early arrivals at the fast corner"

# register trees
puts $report "\nclock     corner registers   min    mean    max   skew"
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend pins $pin
    }
  }
  foreach kind {max min} corner {slow fast} {
    lassign [summary $pins $kind] count low mean high
    puts $report [format "%-9s %-6s %9d %6.3f %6.3f %6.3f %6.3f" [get_name $clock] $corner $count \
      $low $mean $high [expr {$high - $low}]]
  }
}

# sram clocks against the registers that launch into the macro or capture
# its read data
puts $report "\nsram                                   corner  pin   registers  advance"
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -quiet [list $name/?_ADDR* $name/?_DIN* $name/?_BM* $name/?_MEN $name/?_WEN $name/?_REN]]
  set outputs [get_pins -quiet $name/?_DOUT*]
  set registers [register_clock_pins [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]] $name]
  foreach kind {max min} corner {slow fast} {
    lassign [summary [get_pins -quiet [list $name/A_CLK $name/B_CLK]] $kind] - - pin_mean
    lassign [summary $registers $kind] - - register_mean
    puts $report [format "%-38s %-6s %6.3f %6.3f %6.3f" $name $corner $pin_mean $register_mean \
      [expr {$register_mean - $pin_mean}]]
  }
}

# registers of the port's own clock on port paths, against their mean; scan
# chain heads of other clocks behind the scan input pads are counted apart
puts $report "\nport registers                         corner  count  mean   spread from mean"
set groups [dict create \
  "adc_clk inputs" [list adc_clk [get_fanout -from [get_ports {adc_a[*] adc_b[*] adc_c[*] adc_d[*] adc_ref[*]}] \
    -endpoints_only -only_cells]] \
  "adc_clk outputs" [list adc_clk [get_fanin -to [get_ports {out_data[*]}] -startpoints_only -only_cells]] \
  "spi_sck ports" [list spi_sck [concat [get_fanout -from [get_ports {spi_cs_n spi_mosi}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports spi_miso] -startpoints_only -only_cells]]]]
set all_adc {}
set others 0
dict for {group entry} $groups {
  lassign $entry clock cells
  set pins {}
  foreach pin [register_clock_pins $cells] {
    if { $clock in [lmap c [get_property $pin clocks] {get_name $c}] } {
      lappend pins $pin
    } else {
      incr others
    }
  }
  if { $clock eq "adc_clk" } {
    lappend all_adc {*}$pins
  }
  dict set groups $group $pins
}
dict set groups "adc_clk ports" $all_adc
dict for {group pins} $groups {
  foreach kind {max min} corner {slow fast} {
    lassign [summary $pins $kind] count low mean high
    puts $report [format "%-38s %-6s %6d %6.3f %+6.3f %+6.3f" $group $corner $count $mean \
      [expr {$low - $mean}] [expr {$high - $mean}]]
  }
}
puts $report "registers of other clocks on these port paths: $others"
close $report
