foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design abeokuta_bpm

set block [ord::get_db_block]
set report [open $::env(VIEWS_REPORT) w]
set count [llength [$block getInsts]]
puts $report "netlist [file tail $::env(VIEWS_NETLIST)]: $count instances, [llength [$block getBTerms]] ports"
set file [open $::env(VIEWS_COUNTS)]
set expected [dict get [read $file] [file tail $::env(VIEWS_NETLIST)]]
close $file
if { $count != $expected } {
  error "$count instances, the routed database has $expected"
}
if { ![info exists ::env(VIEWS_SDC)] } {
  close $report
  exit
}

# constraints of both modes; the functional one carries the period of its
# revision
read_sdc $::env(VIEWS_SDC)
set period [sta::time_sta_ui [[get_clocks clk_core] period]]
puts $report "func sdc: clk_core period $period ns"
if { abs($period - $::env(VIEWS_PERIOD)) > 1e-4 } {
  error "clk_core period $period ns, expected $::env(VIEWS_PERIOD) ns"
}
read_sdc -mode shift $::env(VIEWS_SHIFT_SDC)
puts $report "shift sdc: clocks [llength [all_clocks]] in the shift mode"

# signal ports of the design, of the abstract and of each timing model
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]

read_lef $::env(VIEWS_ABSTRACT)
set master [[ord::get_db] findMaster abeokuta_bpm]
if { $master eq "NULL" } {
  error "no abeokuta_bpm macro in $::env(VIEWS_ABSTRACT)"
}
set pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend pins [$mterm getName]
  }
}
if { [lsort $pins] ne $ports } {
  error "abstract pins differ from the design's ports"
}
set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
foreach value $size die $::env(VIEWS_DIE) {
  if { abs($value - $die) > 1e-3 } {
    error "abstract size $size um differs from the die $::env(VIEWS_DIE) um"
  }
}
puts $report "abstract: [llength $pins] pins, [join $size { x }] um as the die"

foreach model $::env(VIEWS_MODELS) {
  read_liberty $model
  set library [file rootname [file tail $model]]
  set pins {}
  foreach pattern {* *\[*\]} {
    foreach pin [get_lib_pins -quiet $library/abeokuta_bpm/$pattern] {
      lappend pins [get_name $pin]
    }
  }
  set signals {}
  foreach pin [lsort -unique $pins] {
    if { [lsearch -exact $ports $pin] >= 0 } {
      lappend signals $pin
    }
  }
  if { $signals ne $ports } {
    error "[file tail $model]: pins differ from the design's ports"
  }
  puts $report "model [file tail $model]: [llength $signals] signal pins match"
}
close $report
