source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(SDC_NAME)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)] } {
  # The extraction puts the metal of each pad's outer pin (about 1.5 pF) on
  # the net from the port to the pad, and the slow board edges then double
  # the clock pad's rise to fall difference. That metal belongs to the pad's
  # own view, so the port nets are read without parasitics, as sign-off
  # reads them.
  set spef [open $::env(SPEF_FILE)]
  set path [file rootname $::env(REPORT_FILE)].spef
  set copy [open $path w]
  set block {}
  while { [gets $spef line] >= 0 } {
    if { [string match "\*D_NET *" $line] } {
      set block [list $line]
    } elseif { $block ne {} } {
      lappend block $line
      if { [string match "\*END*" $line] } {
        if { [lsearch -glob $block "\*P *"] < 0 } {
          puts $copy [join $block "\n"]
        }
        set block {}
      }
    } else {
      puts $copy $line
    }
  }
  close $spef
  close $copy
  read_spef $path
  file delete $path
  set parasitics "extracted, ports to pads without"
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# latency of the edge that triggers a pin, from the clock edge at the
# source that causes it, so a register behind an inverter counts from the
# falling edge; max is the slow corner with late derates, min the fast
# corner with early
proc latency { pin kind } {
  return [lindex [edge_latency $pin $kind] 1]
}

proc edge_latency { pin kind } {
  set scene [expr {$kind eq "max" ? "slow" : "fast"}]
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  foreach {- clock edge early late} [regexp -all -inline {\((\S+) ([v^])\) r ([0-9.]+):([0-9.]+)} $text] {
    set start [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$edge eq "v"}]]]
    return [list $edge [expr {($kind eq "max" ? $late : $early) - $start}]]
  }
  return {}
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
set rising {}
set falling {}
foreach pin $all_adc {
  if { [lindex [edge_latency $pin max] 0] eq "v" } {
    lappend falling $pin
  } else {
    lappend rising $pin
  }
}
dict set groups "adc_clk ports, rising edge" $rising
dict set groups "adc_clk ports, falling edge" $falling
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
