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

# row heights follow the core: edge rows 30 um inside the core edge, the
# centre row on the core's horizontal centre line
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set north_top [expr {$core_height - 30}]
set centre [expr {$core_height / 2.0}]

# north edge row, pins facing south
set sine [place_sram *u_tracker?u_sine?u_macro 100 [expr {$north_top - 118.78}] R0]
set bank_a [place_sram *u_acc_a?u_bank?u_macro 557 [expr {$north_top - 219.77}] R0]
set bank_b [place_sram *u_acc_b?u_bank?u_macro 1282 [expr {$north_top - 219.77}] R0]

# centre row: coefficient tables back to back, lane 0 facing north
# The tables stand 2 um apart, since both draw Metal2 within 0.025 um of
# the facing edges and NWell up to them, and the kit wants 0.21 um between
# Metal2 and 1.8 um of PWell between NWells there.
set coef_1 [place_sram *u_lane1?u_coef?u_macro 130 [expr {$centre - 64.4}] R0]
set coef_0 [place_sram *u_lane0?u_coef?u_macro 130 [expr {[lindex $coef_1 3] + 2.0}] MX 1]
set results [place_sram *u_position?u_results?u_macro 1094 [expr {$centre - 95.65}] R0]

# south edge row, pins facing north
set bank_c [place_sram *u_acc_c?u_bank?u_macro 557 30 MX]
set bank_d [place_sram *u_acc_d?u_bank?u_macro 1282 30 MX]

# channels between edge-row macros: soft blockages keep global placement out
# of them, so that their mouths stay free for routing
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
foreach {left right} [list $sine $bank_a $bank_a $bank_b $bank_c $bank_d] {
  lassign $left - y0 x0 y1
  lassign $right x1
  create_blockage -soft -region [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] \
    [expr {$core_x + $x1}] [expr {$core_y + $y1}]]
}
