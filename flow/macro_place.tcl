# find one sram by its wrapper path, with any hierarchy separator
proc find_sram { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match RM_IHPSG13_* [[$inst getMaster] getName]]
         && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 101 "expected one sram matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# x and y in core coordinates (um); x snaps to the site grid, y to the rows
# unless exact, and the macro is fixed as placed
proc place_sram { pattern x y orientation {exact 0} } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  if { !$exact } {
    set y [expr {round($y / $row_height) * $row_height}]
  }
  set die_x [expr {round(($core_x + $x) / $site_width) * $site_width}]
  set die_y [expr {$core_y + $y}]

  set inst [find_sram $pattern]
  place_macro -macro_name [$inst getName] -location [list $die_x $die_y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [expr {[ord::dbu_to_microns [$box xMin]] - $core_x}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $core_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] - $core_x}] \
    [expr {[ord::dbu_to_microns [$box yMax]] - $core_y}]]
}

# size of a macro's master in um
proc sram_size { pattern } {
  set master [[find_sram $pattern] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The edge rows stand 30 um inside the core's north and south edges and the
# east edge, and the centre row's tables meet on the core's centre line.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set margin 30
set north_top [expr {$core_height - $margin}]
set centre [expr {$core_height / 2.0}]
lassign [sram_size *u_acc_a?u_bank?u_macro] bank_width bank_height

# north edge row, pins facing south, flush with the east edge
set bank_b [place_sram *u_acc_b?u_bank?u_macro [expr {$core_width - $margin - $bank_width}] \
  [expr {$north_top - $bank_height}] R0]
set bank_a [place_sram *u_acc_a?u_bank?u_macro [expr {[lindex $bank_b 0] - 39.5 - $bank_width}] \
  [expr {$north_top - $bank_height}] R0]

# centre row: coefficient tables back to back, lane 0 facing north
# The tables stand 130 um off the west edge, where the converter pads'
# wires come in at mid-height, and leave the rest of the row to north-south
# wires. They stand 2 um apart, since both draw Metal2 within 0.025 um of
# the facing edges and NWell up to them, and the kit wants 0.21 um between
# Metal2 and 1.8 um of PWell between NWells there.
set west_margin 130
lassign [sram_size *u_lane1?u_coef?u_macro] coef_width coef_height
set coef_1 [place_sram *u_lane1?u_coef?u_macro $west_margin [expr {$centre - $coef_height}] R0]
set coef_0 [place_sram *u_lane0?u_coef?u_macro $west_margin [expr {[lindex $coef_1 3] + 2.0}] MX 1]

# north band: sine table above lane 0's table, pins facing south across the
# tracker's logic, which addresses both; result buffer at the east edge,
# halfway between lane 0's table and the north row
set sine [place_sram *u_tracker?u_sine?u_macro $west_margin [expr {[lindex $coef_0 3] + 110}] R0]
lassign [sram_size *u_position?u_results?u_macro] results_width results_height
set results [place_sram *u_position?u_results?u_macro [expr {$core_width - $margin - $results_width}] \
  [expr {([lindex $coef_0 3] + $north_top - $bank_height - $results_height) / 2.0}] R0]

# south edge row, pins facing north, under the north row
set bank_c [place_sram *u_acc_c?u_bank?u_macro [lindex $bank_a 0] $margin MX]
set bank_d [place_sram *u_acc_d?u_bank?u_macro [lindex $bank_b 0] $margin MX]

# channels between edge-row macros: soft blockages keep global placement out
# of them, so that their mouths stay free for routing
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
foreach {left right} [list $bank_a $bank_b $bank_c $bank_d] {
  lassign $left - y0 x0 y1
  lassign $right x1
  create_blockage -soft -region [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] \
    [expr {$core_x + $x1}] [expr {$core_y + $y1}]]
}
