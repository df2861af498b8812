source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(SDC_NAME)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)] } {
  # port to pad nets without parasitics, as in clock_report.tcl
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
} elseif { [info exists ::env(GLOBAL_ROUTE)] } {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

set block [ord::get_db_block]
set clock_name clk_core
set source [[$block findInst u_pad_clk_core] findITerm p2c]

proc is_gate { inst } {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]
}

# arrival of the edge that the source's rising edge causes, so that a pin
# behind an odd number of inverters counts its falling edge
proc arrival { iterm kind } {
  set pin [sta::find_pin [$iterm getName]]
  set edge [expr {[dict get $::parity [$iterm getName]] ? "fall" : "rise"}]
  return [get_property $pin arrival_${kind}_$edge]
}

# walk the tree from the pad
# Every repeater and gate that the clock passes becomes a node; register and
# macro clock pins are its sinks.
set nodes [dict create]
set sinks {}
set parity [dict create]
proc walk { net parent level gated inverted } {
  global nodes sinks parity
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    dict set parity [$iterm getName] $inverted
    set inst [$iterm getInst]
    set next_inverted $inverted
    set pin [sta::find_pin [$iterm getName]]
    if { [is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      set output [[$inst findITerm GCLK] getNet]
      set kind gate
      set next_gated 1
    } elseif { [is_repeater $inst] && [llength [[$inst getMaster] getMTerms]] <= 4 } {
      set inverter [string match sg13g2_inv* [[$inst getMaster] getName]]
      set output [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet]
      set next_inverted [expr {$inverted ^ $inverter}]
      set kind repeater
      set next_gated $gated
    } else {
      if { [get_property $pin is_register_clock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
        lappend sinks [list $iterm $parent $gated]
      }
      continue
    }
    dict set nodes [$inst getName] [dict create inst $inst parent $parent level $level gated $gated \
      kind $kind input $iterm output $output]
    if { $output ne "NULL" } {
      walk $output [$inst getName] [expr {$level + 1}] $next_gated $next_inverted
    }
  }
}
walk [$source getNet] "" 1 0 0

# role of each repeater
# trunk: the single chain from the pad to the first fork; leaf: drives a
# register; delay: one load, which is a tree cell; sram: drives only macro
# clock pins below it
dict for {name node} $nodes {
  dict set nodes $name children {}
  dict set nodes $name registers 0
  dict set nodes $name macros 0
}
dict for {name node} $nodes {
  set parent [dict get $node parent]
  if { $parent ne "" } {
    dict set nodes $parent children [concat [dict get $nodes $parent children] [list $name]]
  }
}
foreach sink $sinks {
  lassign $sink iterm parent gated
  if { $parent eq "" } {
    continue
  }
  if { [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] } {
    dict set nodes $parent macros [expr {[dict get $nodes $parent macros] + 1}]
  } else {
    dict set nodes $parent registers [expr {[dict get $nodes $parent registers] + 1}]
  }
}

proc below { name key } {
  global nodes
  set count [dict get $nodes $name $key]
  foreach child [dict get $nodes $name children] {
    incr count [below $child $key]
  }
  return $count
}

set trunk {}
set name [lindex [dict keys $nodes] 0]
while { $name ne "" } {
  lappend trunk $name
  set children [dict get $nodes $name children]
  set loads [expr {[llength $children] + [dict get $nodes $name registers] + [dict get $nodes $name macros]}]
  if { $loads != 1 || [llength $children] != 1 } {
    break
  }
  set name [lindex $children 0]
}
dict for {name node} $nodes {
  set kind [dict get $node kind]
  if { $kind eq "gate" } {
    set role gate
  } elseif { $name in $trunk } {
    set role trunk
  } elseif { [below $name registers] == 0 } {
    set role sram
  } elseif { [dict get $node gated] } {
    set role branch
  } elseif { [dict get $node registers] > 0 } {
    set role leaf
  } elseif { [llength [dict get $node children]] == 1 && [dict get $node macros] == 0 } {
    set role delay
  } else {
    set role tree
  }
  dict set nodes $name role $role
}

set report [open $::env(REPORT_FILE) w]
puts $report "clock $clock_name, parasitics $parasitics, arrivals in ns from the clock's source"
puts $report "slow: late arrivals at the slow corner, fast: early arrivals at the fast corner"

# cells by level and role
set roles {trunk tree delay leaf gate branch sram}
puts $report "\ncells by level (pad = 0) and role"
puts $report [format "%5s %7s %7s %7s %7s %7s %7s %7s %7s %11s" level {*}$roles all "input slow"]
set levels [lsort -integer -unique [lmap node [dict values $nodes] {dict get $node level}]]
set totals [dict create]
foreach level $levels {
  set counts [dict create]
  set sum 0.0
  set number 0
  dict for {name node} $nodes {
    if { [dict get $node level] != $level } {
      continue
    }
    dict incr counts [dict get $node role]
    dict incr totals [dict get $node role]
    set sum [expr {$sum + [arrival [dict get $node input] max]}]
    incr number
  }
  puts $report [format "%5d %7d %7d %7d %7d %7d %7d %7d %7d %11.3f" $level \
    {*}[lmap role $roles {expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}}] \
    $number [expr {$sum / $number}]]
}
puts $report [format "%5s %7d %7d %7d %7d %7d %7d %7d %7d" all \
  {*}[lmap role $roles {expr {[dict exists $totals $role] ? [dict get $totals $role] : 0}}] [dict size $nodes]]

# cells by master and role
puts $report "\ncells by kind and role"
set masters [lsort -unique [lmap node [dict values $nodes] {[[dict get $node inst] getMaster] getName}]]
puts $report [format "%-18s %7s %7s %7s %7s %7s %7s %7s" cell {*}$roles]
foreach master $masters {
  set counts [dict create]
  dict for {name node} $nodes {
    if { [[[dict get $node inst] getMaster] getName] eq $master } {
      dict incr counts [dict get $node role]
    }
  }
  puts $report [format "%-18s %7d %7d %7d %7d %7d %7d %7d" $master \
    {*}[lmap role $roles {expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}}]]
}

# register latency split along its path
# Each stage's delay, from its input to the next stage's input, is charged
# to the stage's role; the pad's share runs from the source to the first
# cell.
puts $report "\nregister latency by stage role, mean over the registers of each group"
set groups {ungated gated all}
foreach kind {max min} corner {slow fast} {
  set shares [dict create]
  set counts [dict create]
  set latencies {}
  foreach sink $sinks {
    lassign $sink iterm parent gated
    if { [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set group [expr {$gated ? "gated" : "ungated"}]
    set end [arrival $iterm $kind]
    lappend latencies [list $group $end]
    set name $parent
    while { $name ne "" } {
      set node [dict get $nodes $name]
      set start [arrival [dict get $node input] $kind]
      foreach key [list $group all] {
        dict set shares $key [dict get $node role] \
          [expr {([dict exists $shares $key [dict get $node role]] ? [dict get $shares $key [dict get $node role]] : 0.0) \
          + $end - $start}]
      }
      set end $start
      set name [dict get $node parent]
    }
    foreach key [list $group all] {
      dict set shares $key pad [expr {([dict exists $shares $key pad] ? [dict get $shares $key pad] : 0.0) + $end}]
      dict incr counts $key
    }
  }
  puts $report [format "%-6s %-8s %9s %7s %7s %7s %7s %7s %7s %7s %7s %7s" $corner group registers pad \
    {*}$roles total]
  foreach group $groups {
    if { ![dict exists $counts $group] } {
      continue
    }
    set count [dict get $counts $group]
    set values [lmap role [concat pad $roles] {expr {[dict exists $shares $group $role] ? \
      [dict get $shares $group $role] / $count : 0.0}}]
    puts $report [format "%-6s %-8s %9d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $corner $group \
      $count {*}$values [tcl::mathop::+ {*}$values]]
  }
  foreach group $groups {
    set values [lmap entry $latencies {expr {$group eq "all" || [lindex $entry 0] eq $group ? [lindex $entry 1] : [continue]}}]
    if { $values eq "" } {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-6s %-8s latency min %.3f mean %.3f max %.3f spread %.3f" $corner $group $low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
  }
}

# latency by depth
# Registers grouped by the number of cells between pad and pin; a spread
# between depths points at unbalanced branches.
puts $report "\nregister latency by depth, slow"
set depths [dict create]
foreach sink $sinks {
  lassign $sink iterm parent gated
  if { $parent eq "" || [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] } {
    continue
  }
  dict lappend depths [format "%d %s" [dict get $nodes $parent level] [expr {$gated ? "gated" : "ungated"}]] \
    [arrival $iterm max]
}
foreach key [lsort -dictionary [dict keys $depths]] {
  set values [dict get $depths $key]
  puts $report [format "depth %-12s %6d registers  min %.3f mean %.3f max %.3f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# the latest and earliest registers with their paths
proc path_of { name kind } {
  global nodes
  set text {}
  while { $name ne "" } {
    set node [dict get $nodes $name]
    set text [linsert $text 0 [format "%s(%s %s %.3f)" $name [[[dict get $node inst] getMaster] getName] \
      [dict get $node role] [arrival [dict get $node input] $kind]]]
    set name [dict get $node parent]
  }
  return [join $text " > "]
}
foreach kind {max min} corner {slow fast} {
  set ordered [lsort -real -index 1 [lmap sink $sinks {
    lassign $sink iterm parent
    if { [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    list $sink [arrival $iterm $kind]
  }]]
  puts $report "\nearliest and latest registers, $corner"
  foreach entry [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]] {
    lassign $entry sink time
    lassign $sink iterm parent
    puts $report [format "%.3f %s: %s" $time [$iterm getName] [path_of $parent $kind]]
  }
}

# fanout and output wire of each role
puts $report "\nloads and net length by role (half perimeter of the output net, um)"
foreach role $roles {
  set loads {}
  set lengths {}
  dict for {name node} $nodes {
    if { [dict get $node role] ne $role || [dict get $node output] eq "NULL" } {
      continue
    }
    set net [dict get $node output]
    lappend loads [expr {[llength [$net getITerms]] - 1}]
    set box [$net getTermBBox]
    lappend lengths [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
  }
  if { $loads eq "" } {
    continue
  }
  puts $report [format "%-7s %5d cells  loads mean %.1f max %d  net mean %.1f max %.1f um" $role [llength $loads] \
    [expr {double([tcl::mathop::+ {*}$loads]) / [llength $loads]}] [tcl::mathfunc::max {*}$loads] \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths]]
}

# cells with their roles and the capacitance they drive, for the power
# split: wire, register clock pins and other pins, in pF
set cells [open [file rootname $::env(REPORT_FILE)].cells w]
dict for {name node} $nodes {
  set wire 0.0
  set registers 0.0
  set others 0.0
  if { [dict get $node output] ne "NULL" } {
    with_output_to_variable text { report_net -digits 5 [[dict get $node output] getName] }
    regexp {Wire capacitance: ([0-9.]+)} $text - wire
    set loads 0
    foreach line [split $text "\n"] {
      if { [string match "Load pins*" $line] } {
        set loads 1
      } elseif { $loads && [regexp {^ (\S+) input \((\S+)\) ([0-9.]+)-?([0-9.]*)} $line - pin cell low high] } {
        if { $high eq "" } {
          set high $low
        }
        if { [get_property [get_pins $pin] is_register_clock] } {
          set registers [expr {$registers + $high}]
        } else {
          set others [expr {$others + $high}]
        }
      }
    }
  }
  puts $cells "$name [[[dict get $node inst] getMaster] getName] [dict get $node role] [dict get $node level] $wire $registers $others"
}
close $cells

# clock nets with the role and level of their driver, for the wire count
# by layer and the picture
set nets [open [file rootname $::env(REPORT_FILE)].nets w]
puts $nets "[[$source getNet] getName] trunk 0"
dict for {name node} $nodes {
  if { [dict get $node output] ne "NULL" } {
    puts $nets "[[dict get $node output] getName] [dict get $node role] [dict get $node level]"
  }
}
close $nets
close $report
