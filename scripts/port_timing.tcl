foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
# The netlist with the physical cells keeps the bond pads and diodes that the
# parasitics name, and with them the bond pad metal on each port net. Its
# supply pins are absent from the Liberty views of fill and pads, which
# timing does not need.
suppress_message STA 201
read_verilog $::env(HANDOFF_NETLIST)
link_design abeokuta_bpm
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

proc names { objects } {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return $result
}

# parasitics
# A driver without parasitics is accepted only where its net has no load,
# such as the unused read data of the second SRAM port, or where it is a port
# or a pad's outer pin. The nets between those have no wires, and the
# extraction leaves them out, as sign-off's does.
set annotation [file rootname $::env(HANDOFF_REPORT)]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set unexplained 0
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if { $name eq {} || [string match "Found *" $name] } {
    continue
  }
  set port [get_ports -quiet $name]
  if { $port ne {} } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne {} && [get_property $pin lib_pin_name] eq "pad"
       && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $pin eq {} || ($net ne {} && [llength [get_pins -quiet -of_objects $net]] > 1) } {
    puts "unannotated driver with loads: $name"
    incr unexplained
  }
}
close $file
if { $unexplained > 0 } {
  error "$unexplained unannotated drivers with loads"
}

# Ports are driven by a set transition, without a driving cell, so that the
# model is read at a known table point and the driver's own delay, which the
# model leaves to its user, drops out. Each run reads one point of the
# tables: the delay of a generated clock did not follow a second
# set_input_transition on its master within one run.
set data_ports {}
foreach port [all_inputs -no_clocks] {
  if { [get_property $port direction] eq "input" } {
    lappend data_ports $port
  }
}
set clock_ports {}
foreach port [names [all_inputs]] {
  if { [lsearch -exact [names [all_inputs -no_clocks]] $port] < 0 } {
    lappend clock_ports [get_ports $port]
  }
}
proc edge_name { transition } {
  return [expr {$transition eq "^" ? "rise" : "fall"}]
}

lassign $::env(HANDOFF_SLEWS) data_slew clock_slew
set_input_transition $data_slew $data_ports
set_input_transition $clock_slew $clock_ports
set report [open $::env(HANDOFF_REPORT) w]
puts $report "pass $data_slew $clock_slew"

# input to register checks: the worst path to each endpoint, per edge of
# the data, and the clock port of its register; times in seconds
# The data delay is taken from the path's own arrival, because a hold checked
# at the opposite clock edge moves the data arrival by a period.
foreach port [names $data_ports] {
  foreach data_edge {rise fall} {
    foreach kind {max min} {
      set ends [find_timing_paths -${data_edge}_from [get_ports $port] -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if { [$end is_path_delay] } {
          puts $report "input $port $data_edge $kind path_delay"
        } elseif { [$end is_check] } {
          set start [[$end path] start_path]
          set source [get_full_name [[[$end target_clk_path] start_path] pin]]
          puts $report [list input $port $data_edge $kind check [get_name [$end target_clk]] \
            [edge_name [[$end target_clk_edge] transition]] $source \
            [expr {[[$end path] arrival] - [$start arrival]}] [$end target_clk_delay] [$end margin]]
        } else {
          puts $report "input $port $data_edge $kind other [get_full_name [$end pin]]"
        }
      }
    }
  }
}

# register to output paths, per launch clock and edge and output edge,
# with the clock port that the launch starts from and the load on the port
# A clock forwarded with the data is timed as the capture clock of those
# outputs, early behind a late data path and late behind an early one. Its
# delay is taken from the clock that launches the data, since a generated
# clock does not name its master here.
foreach port [names [get_ports -quiet -filter "direction == output" *]] {
  set load [[get_nets $port] capacitance [sta::cmd_scene] max]
  foreach clock [all_clocks] {
    set waveform [$clock waveform]
    foreach clock_edge {rise fall} edge_time $waveform {
      foreach data_edge {rise fall} {
        foreach kind {max min} {
          set ends [find_timing_paths -${clock_edge}_from $clock -${data_edge}_to [get_ports $port] \
            -path_delay $kind -group_path_count 100 -endpoint_path_count 100]
          foreach end $ends {
            if { ![$end is_output_delay] } {
              puts $report "output $port $kind other [get_full_name [$end pin]]"
              continue
            }
            set source [get_full_name [lindex [[$end path] pins] end]]
            if { [lsearch -exact [names [get_property $clock sources]] $source] < 0 } {
              puts $report "output $port $kind other $source"
              continue
            }
            puts $report [list output $port [get_name $clock] $source $clock_edge $data_edge $kind \
              [expr {[[$end path] arrival] - $edge_time}] $load]
            set target [$end target_clk]
            if { [$target is_generated] } {
              set forwarded [lindex [names [get_property $target sources]] 0]
              set forwarded_load [[get_nets $forwarded] capacitance [sta::cmd_scene] max]
              puts $report [list forward $forwarded [get_name $clock] $source \
                [edge_name [[$end target_clk_edge] transition]] \
                [expr {$kind eq "max" ? "min" : "max"}] [$end target_clk_delay] $forwarded_load]
            }
          }
        }
      }
    }
  }
}

close $report
