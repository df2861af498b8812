# Spare cell groups of doc/plan.rst ("Spare cells"), placed before the
# standard cells. Each block keeps clear of the TopMetal1 straps' via stacks,
# so that a metal-only ECO finds Metal2 to Metal5 free over it; its flops
# hold in reset with the clock low and are in no scan chain.
source [file join [file dirname [info script]] spare_groups.tcl]

# cells of one group, in the order they are placed
set ::spare_mix {
  sdfrbpq_1 2 a22oi_1 2 inv_1 3 nand2_1 2 o21ai_1 2 nor2_1 2 a21oi_1 1
  xnor2_1 1 xor2_1 1 a221oi_1 1 nand2b_1 1 nor2b_1 1 nand3_1 1 nor3_1 1
  nand4_1 1 nor4_1 1 and2_1 1 or2_1 1 a21o_1 1 mux2_1 1 buf_2 1
}
set ::spare_tie_loads 8
set ::spare_rows 5
set ::spare_strap_clearance 2.0

proc spare_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# x intervals (um) of the core grid's TopMetal1 straps, widened by the
# clearance
proc spare_strap_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" } {
          continue
        }
        # upright stripes over the core; the pads' straps end outside it
        if { [$wire getDY] <= [$wire getDX] || [$wire xMin] < [$core xMin] || [$wire xMax] > [$core xMax]
             || [$wire yMax] <= [$core yMin] || [$wire yMin] >= [$core yMax] } {
          continue
        }
        lappend columns [list [expr {[spare_um [$wire xMin]] - $::spare_strap_clearance}] \
          [expr {[spare_um [$wire xMax]] + $::spare_strap_clearance}]]
      }
    }
  }
  if { [llength $columns] == 0 } {
    utl::error FLW 401 "spare cells: no TopMetal1 strap found in the core grid"
  }
  return $columns
}

# row segments by their lower edge (um): {xmin xmax orient}
proc spare_row_segments {} {
  set segments [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [format %.3f [spare_um [$box yMin]]]
    dict lappend segments $y [list [spare_um [$box xMin]] [spare_um [$box xMax]] [$row getOrient]]
  }
  return $segments
}

proc spare_segment_covering { segments y x0 x1 } {
  set key [format %.3f $y]
  if { ![dict exists $segments $key] } {
    return {}
  }
  foreach segment [dict get $segments $key] {
    lassign $segment xmin xmax orient
    if { $xmin <= $x0 + 1e-6 && $x1 <= $xmax + 1e-6 } {
      return $segment
    }
  }
  return {}
}

proc spare_master { kind } {
  set master [[ord::get_db] findMaster sg13g2_$kind]
  if { $master eq "NULL" } {
    utl::error FLW 402 "spare cells: no cell sg13g2_$kind"
  }
  return $master
}

proc spare_inputs { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# width (um) of one group's cells, ties included
proc spare_group_cells {} {
  set cells {}
  set inputs 0
  foreach {kind count} $::spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $kind $i]
      incr inputs [llength [spare_inputs [spare_master $kind]]]
    }
  }
  set ties [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  return [list $cells $ties]
}

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [spare_um [$site getWidth]]
set row_height [spare_um [$site getHeight]]
set tie_master [spare_master tielo]
set tie_width [spare_um [$tie_master getWidth]]
lassign [spare_group_cells] group_cells tie_count
set total_width [expr {$tie_count * $tie_width}]
foreach cell $group_cells {
  set total_width [expr {$total_width + [spare_um [[spare_master [lindex $cell 0]] getWidth]]}]
}
# block width: the cells over five rows, with eight sites to spare in each
set block_sites [expr {int(ceil($total_width / $::spare_rows / $site_width)) + 8}]
set block_width [expr {$block_sites * $site_width}]
set columns [spare_strap_columns]
set segments [spare_row_segments]
set core [$block getCoreArea]
set core_x [spare_um [$core xMin]]
set core_y [spare_um [$core yMin]]
set taken {}
set spare_cells 0
set spare_area 0.0

foreach group $spare_groups {
  lassign $group name target_x target_y reason
  # candidate lower-left corners round the target, nearest first
  set candidates {}
  set row0 [expr {round(($target_y - $core_y) / $row_height - $::spare_rows / 2.0)}]
  for {set dy -30} {$dy <= 30} {incr dy} {
    for {set dx -150} {$dx <= 150} {incr dx} {
      set x [expr {$core_x + round(($target_x - $block_width / 2.0 - $core_x) / $site_width + $dx * 2) * $site_width}]
      set y [expr {$core_y + ($row0 + $dy) * $row_height}]
      set cx [expr {$x + $block_width / 2.0}]
      set cy [expr {$y + $::spare_rows * $row_height / 2.0}]
      lappend candidates [list [expr {abs($cx - $target_x) + abs($cy - $target_y)}] $x $y]
    }
  }
  set placed_at {}
  set rejected [dict create rows 0 straps 0 groups 0]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set x1 [expr {$x + $block_width}]
    set y1 [expr {$y + $::spare_rows * $row_height}]
    set fits 1
    set orients {}
    for {set r 0} {$r < $::spare_rows} {incr r} {
      set segment [spare_segment_covering $segments [expr {$y + $r * $row_height}] $x $x1]
      if { $segment eq "" } {
        set fits 0
        break
      }
      lappend orients [lindex $segment 2]
    }
    if { !$fits } {
      dict incr rejected rows
      continue
    }
    foreach column $columns {
      if { $x < [lindex $column 1] && [lindex $column 0] < $x1 } {
        set fits 0
        break
      }
    }
    if { !$fits } {
      dict incr rejected straps
      continue
    }
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if { $x < $bx1 + 10 && $bx0 - 10 < $x1 && $y < $by1 + 10 && $by0 - 10 < $y1 } {
        set fits 0
        break
      }
    }
    if { !$fits } {
      dict incr rejected groups
    } else {
      set placed_at [list $x $y $orients $distance]
      lappend taken [list $x $y $x1 $y1]
      break
    }
  }
  if { $placed_at eq "" } {
    utl::error FLW 403 "spare cells: no room for group $name near ($target_x, $target_y), candidates rejected: $rejected; [llength $columns] strap columns, block [format %.2f $block_width] um"
  }
  lassign $placed_at x y orients distance

  # the cells with a tie cell ahead of the first cell that loads it
  set items {}
  set tie_nets {}
  set loads $::spare_tie_loads
  set tie_index 0
  foreach cell $group_cells {
    lassign $cell kind index
    set master [spare_master $kind]
    set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
    foreach pin [spare_inputs $master] {
      if { $loads >= $::spare_tie_loads } {
        set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie_index]
        set tie_net [odb::dbNet_create $block spare_${name}_low_$tie_index]
        lappend tie_nets $tie_net
        [$tie findITerm L_LO] connect $tie_net
        lappend items $tie
        incr tie_index
        set loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr loads
    }
    lappend items $inst
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  # packed row by row from the block's lower left corner
  set row 0
  set cursor $x
  foreach inst $items {
    set width [spare_um [[$inst getMaster] getWidth]]
    if { $cursor + $width > $x + $block_width + 1e-6 } {
      incr row
      set cursor $x
      if { $row >= $::spare_rows } {
        utl::error FLW 404 "spare cells: group $name does not fit its block"
      }
    }
    $inst setOrient [lindex $orients $row]
    $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu [expr {$y + $row * $row_height}]]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set cursor [expr {$cursor + $width}]
    incr spare_cells
    set spare_area [expr {$spare_area + $width * $row_height}]
  }
  utl::report "spare group $name ($reason): [format %.1f $distance] um from its target, at ([format %.2f $x], [format %.2f $y])"
}

global_connect
utl::report "spare cells: [llength $spare_groups] groups, $spare_cells cells, [format %.1f $spare_area] um2, blocks [format %.2f $block_width] um wide"
