# The core supply pads carry VDD and VSS only on the pad ring's buses, which
# stop short of the pads' inner edge, so the ring's own pad connection finds
# no pin. Each VDD pad gets a TopMetal2 strap from the outer VDD ring to its
# TopMetal2 pin. Each VSS pad gets a strap from the inner VSS ring to the
# TopMetal1 bus, crossing the VDD ring on the other layer, on TopMetal1 at
# north and south and TopMetal2 at west and east. Straps keep clear of the
# other net's stripe ends.
#
# Straps and their fingers run 50 um and more beside the other net's wires
# and beside each other, and most are wider than 5 um; on TopMetal2 such
# lines need 5 um of space (TM2.bR). Every space that the straps keep, on
# either layer, is therefore 5 um.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set spacing [ord::microns_to_dbu 5]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

# side of the core that a box lies beyond
proc core_side { box core } {
  if { [$box yMin] >= [$core yMax] } { return north }
  if { [$box yMax] <= [$core yMin] } { return south }
  if { [$box xMax] <= [$core xMin] } { return west }
  return east
}

# ring wire of a net on one side of the core
proc ring_segment { net side core } {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] ne "RING" } {
        continue
      }
      set horizontal [expr {[$wire getDX] > [$wire getDY]}]
      if { ($side eq "north" && $horizontal && [$wire yMin] > [$core yMax])
           || ($side eq "south" && $horizontal && [$wire yMax] < [$core yMin])
           || ($side eq "west" && !$horizontal && [$wire xMax] < [$core xMin])
           || ($side eq "east" && !$horizontal && [$wire xMin] > [$core xMax]) } {
        return $wire
      }
    }
  }
  utl::error FLW 501 "no [$net getName] ring on the $side side"
}

# box, in the die, of a band of the pad at a distance (um) from its bond edge
proc pad_band { box side near far } {
  set near [ord::microns_to_dbu $near]
  set far [ord::microns_to_dbu $far]
  switch $side {
    north { return [list [$box xMin] [expr {[$box yMax] - $far}] [$box xMax] [expr {[$box yMax] - $near}]] }
    south { return [list [$box xMin] [expr {[$box yMin] + $near}] [$box xMax] [expr {[$box yMin] + $far}]] }
    west { return [list [expr {[$box xMin] + $near}] [$box yMin] [expr {[$box xMin] + $far}] [$box yMax]] }
    east { return [list [expr {[$box xMax] - $far}] [$box yMin] [expr {[$box xMax] - $near}] [$box yMax]] }
  }
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
    [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  return [expr {$x0 < $x1 && $y0 < $y1 ? $box : {}}]
}

proc wire_box { wire } {
  return [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
}

# the grid's vias between TopMetal1 and TopMetal2
set vias {}
foreach candidate [$block getVias] {
  if { [[$candidate getBottomLayer] getName] eq "TopMetal1"
       && [[$candidate getTopLayer] getName] eq "TopMetal2" } {
    lappend vias $candidate
  }
}
if { [llength $vias] == 0 } {
  utl::error FLW 502 "the grid has no TopMetal1 to TopMetal2 via"
}

# the largest of the grid's vias that fits into an area, or NULL
proc fitting_via { vias area } {
  lassign $area x0 y0 x1 y1
  set best NULL
  foreach via $vias {
    set box [$via getBBox]
    if { [$box getDX] <= $x1 - $x0 && [$box getDY] <= $y1 - $y0
         && ($best eq "NULL" || [$box getDX] * [$box getDY]
             > [[$best getBBox] getDX] * [[$best getBBox] getDY]) } {
      set best $via
    }
  }
  return $best
}

# an array of the largest fitting via over an area shared by two layers,
# 1 um apart and centred
proc fill_vias { swire via area } {
  lassign $area x0 y0 x1 y1
  set gap [ord::microns_to_dbu 1]
  set step_x [expr {[[$via getBBox] getDX] + $gap}]
  set step_y [expr {[[$via getBBox] getDY] + $gap}]
  set nx [expr {($x1 - $x0 + $gap) / $step_x}]
  set ny [expr {($y1 - $y0 + $gap) / $step_y}]
  set first_x [expr {($x0 + $x1 - ($nx - 1) * $step_x) / 2}]
  set first_y [expr {($y0 + $y1 - ($ny - 1) * $step_y) / 2}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      odb::dbSBox_create $swire $via [expr {$first_x + $i * $step_x}] [expr {$first_y + $j * $step_y}] STRIPE
    }
  }
  return [expr {$nx * $ny}]
}

foreach pad [$block getInsts] {
  switch [[$pad getMaster] getName] {
    sg13g2_IOPadVdd { lassign {VDD VSS 141.5 156.5 TopMetal2} name other near far target }
    sg13g2_IOPadVss { lassign {VSS VDD 160.0 178.0 TopMetal1} name other near far target }
    default { continue }
  }
  set net [$block findNet $name]
  set box [$pad getBBox]
  set side [core_side $box $core]
  set ring [ring_segment $net $side $core]
  set vertical [expr {$side eq "north" || $side eq "south"}]
  set layer [expr {$name eq "VDD" || !$vertical ? $tm2 : $tm1}]
  set pin [pad_band $box $side $near $far]

  # from the ring's far edge to the pin's far edge, across the pad less 8 um a side
  lassign [wire_box $ring] rx0 ry0 rx1 ry1
  lassign $pin px0 py0 px1 py1
  set inset [ord::microns_to_dbu 8]
  if { $vertical } {
    set strap [list [expr {[$box xMin] + $inset}] [expr {min($ry0, $py0)}] [expr {[$box xMax] - $inset}] [expr {max($ry1, $py1)}]]
  } else {
    set strap [list [expr {min($rx0, $px0)}] [expr {[$box yMin] + $inset}] [expr {max($rx1, $px1)}] [expr {[$box yMax] - $inset}]]
  }

  # narrow the strap to the widest gap between the other net's wires,
  # counting those that end within the spacing beside it
  set axis [expr {$vertical ? 0 : 1}]
  set edges [list [lindex $strap $axis] [lindex $strap [expr {$axis + 2}]]]
  set reach $strap
  lset reach $axis [expr {[lindex $strap $axis] - $spacing}]
  lset reach [expr {$axis + 2}] [expr {[lindex $strap [expr {$axis + 2}]] + $spacing}]
  foreach swire [[$block findNet $other] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] eq $layer
           && [overlap $reach [wire_box $wire]] ne {} } {
        lappend edges [expr {[lindex [wire_box $wire] $axis] - $spacing}] \
          [expr {[lindex [wire_box $wire] [expr {$axis + 2}]] + $spacing}]
      }
    }
  }

  # A stripe of the same net that ends beside the strap, closer than the
  # spacing, would leave a notch, so the strap keeps clear of it too.
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getWireShapeType] ne "RING"
           && [overlap $reach [wire_box $wire]] ne {} && [overlap $strap [wire_box $wire]] eq {} } {
        lappend edges [expr {[lindex [wire_box $wire] $axis] - $spacing}] \
          [expr {[lindex [wire_box $wire] [expr {$axis + 2}]] + $spacing}]
      }
    }
  }
  set best {}
  set low [lindex $edges 0]
  set high [lindex $edges 1]
  set cuts [lsort -integer -index 0 [lmap {a b} [lrange $edges 2 end] {list $a $b}]]
  set start $low
  foreach cut [concat $cuts [list [list $high $high]]] {
    lassign $cut a b
    set end [expr {min($a, $high)}]
    if { $end - $start > ($best eq {} ? 0 : [lindex $best 1] - [lindex $best 0]) } {
      set best [list $start $end]
    }
    set start [expr {max($start, $b)}]
  }
  lset strap $axis [lindex $best 0]
  lset strap [expr {$axis + 2}] [lindex $best 1]

  # fingers of 28 um at most, 5 um apart, since top metal wider than 30 um
  # needs slits. The ring's own connections to the pad's buses, on the same
  # layer across the band, stay as they are: fingers keep 5 um from them, or
  # a finger and a connection merge into metal wider than 30 um.
  set gap $spacing
  set kept {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getWireShapeType] ne "RING"
           && [overlap $strap [wire_box $wire]] ne {} } {
        lappend kept [list [expr {[lindex [wire_box $wire] $axis] - $gap}] \
          [expr {[lindex [wire_box $wire] [expr {$axis + 2}]] + $gap}]]
      }
    }
  }
  set spans {}
  set start [lindex $best 0]
  foreach cut [concat [lsort -integer -index 0 $kept] [list [list [lindex $best 1] [lindex $best 1]]]] {
    lassign $cut a b
    set end [expr {min($a, [lindex $best 1])}]
    if { $end - $start >= [ord::microns_to_dbu 2] } {
      lappend spans [list $start $end]
    }
    set start [expr {max($start, $b)}]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set fingers {}
  set dropped 0
  foreach span $spans {
    lassign $span low high
    set width [expr {$high - $low}]
    set count [expr {int(ceil(double($width + $gap) / ([ord::microns_to_dbu 28] + $gap)))}]
    set finger [expr {($width - ($count - 1) * $gap) / $count / 5 * 5}]
    for {set i 0} {$i < $count} {incr i} {
      set start [expr {$low + $i * ($finger + $gap)}]
      lset strap $axis $start
      lset strap [expr {$axis + 2}] [expr {$start + $finger}]
      # a finger on the other layer than the ring or the pin must hold a via
      # at each, or it would float
      set joins {}
      if { [$ring getTechLayer] ne $layer } {
        lappend joins [overlap $strap [wire_box $ring]]
      }
      if { [$layer getName] ne $target } {
        lappend joins [overlap $strap $pin]
      }
      set fits 1
      foreach area $joins {
        if { $area eq {} || [fitting_via $vias $area] eq "NULL" } {
          set fits 0
        }
      }
      if { !$fits } {
        incr dropped
        continue
      }
      odb::dbSBox_create $swire $layer {*}$strap STRIPE
      set cuts {}
      foreach area $joins {
        lappend cuts [fill_vias $swire [fitting_via $vias $area] $area]
      }
      lappend fingers "[ord::dbu_to_microns $finger] ([join $cuts { and }] vias)"
    }
  }
  utl::info FLW 503 "[$pad getName]: [$layer getName] strap to the $side ring, fingers of\
    [join $fingers {, }] um beside [llength $kept] supply wires; $dropped too narrow for a via"
}
