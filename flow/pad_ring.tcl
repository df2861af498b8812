set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# a row of pads lists them west to east or south to north; a number in
# the list is a gap in um, which the filler pass closes, and every supply
# pad has one on each side
proc row_length { pads } {
  set length 0
  foreach item $pads {
    set length [expr {$length + ([string is double -strict $item] ? $item : $::env(IO_WIDTH))}]
  }
  return $length
}

proc place_pad_row { row start pads } {
  set position $start
  foreach item $pads {
    if { [string is double -strict $item] } {
      set position [expr {$position + $item}]
    } else {
      place_pad -row $row -location $position $item
      set position [expr {$position + $::env(IO_WIDTH)}]
    }
  }
  return $position
}

# start of a row whose named pad is centred on a coordinate, on a 1 um grid,
# kept after a given position and within the side's free length
proc centred_start { pads anchor centre after side_end } {
  set offset [row_length [lrange $pads 0 [expr {[lsearch -exact $pads $anchor] - 1}]]]
  set start [expr {round($centre - $::env(IO_WIDTH) / 2.0 - $offset)}]
  set start [expr {min($start, round($side_end - [row_length $pads]))}]
  return [expr {max($start, $after)}]
}

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set ring_start [expr {$io_offset + $::env(IO_LENGTH) + 10}]
set ring_end_x [expr {$die_width - $ring_start}]
set ring_end_y [expr {$die_height - $ring_start}]

# west: converter clock at the centre, channel b's first five bits at the
# north end, next to the rest of channel b on the north edge
set west {
  u_pad_adc_d_1 u_pad_adc_d_0 10 u_pad_vss_w 10 u_pad_vdd_w 10
  u_pad_adc_ref_0 u_pad_adc_ref_1 u_pad_adc_ref_2 u_pad_adc_ref_3 u_pad_adc_clk
  u_pad_adc_ref_4 u_pad_adc_ref_5 u_pad_adc_ref_6
  u_pad_adc_b_0 u_pad_adc_b_1 u_pad_adc_b_2 u_pad_adc_b_3 u_pad_adc_b_4
}
place_pad_row IO_WEST [centred_start $west u_pad_adc_clk [expr {$die_height / 2.0}] $ring_start $ring_end_y] $west

# north: converter pads at the west end, clk_core above the gap between
# banks a and b
set north_adc {
  u_pad_adc_a_0 u_pad_adc_a_1 u_pad_adc_a_2 u_pad_adc_a_3 u_pad_adc_a_4 u_pad_adc_a_5
  10 u_pad_iovdd_nw 10 u_pad_iovss_nw 10
  u_pad_adc_a_6 u_pad_adc_b_5 u_pad_adc_b_6
}
set north_end [place_pad_row IO_NORTH $ring_start $north_adc]

# The pads go in before the macros, so the gap between banks a and b is
# worked out as flow/macro_place.tcl places them: flush with the core's east
# edge less 30 um, 39.5 um apart.
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]
set bank_gap_x [expr {[ord::dbu_to_microns [$core xMax]] - 30 - $bank_width - 39.5 / 2}]

set north_control {
  u_pad_clk_core u_pad_rst_n u_pad_ramp_start 10 u_pad_vdd_n 10 u_pad_vss_n 10
  u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
}
place_pad_row IO_NORTH [centred_start $north_control u_pad_clk_core $bank_gap_x \
  [expr {$north_end + 10}] $ring_end_x] $north_control

# south: converter pads at the west end, test and supply pads east of them
set south_adc {
  u_pad_adc_c_0 u_pad_adc_c_1 u_pad_adc_c_2 u_pad_adc_c_3 u_pad_adc_c_4 u_pad_adc_c_5
  10 u_pad_iovdd_sw 10 u_pad_iovss_sw 10
  u_pad_adc_c_6 u_pad_adc_d_2 u_pad_adc_d_3 u_pad_adc_d_4 u_pad_adc_d_5 u_pad_adc_d_6
}
set south_end [place_pad_row IO_SOUTH $ring_start $south_adc]

set south_test {
  u_pad_test_mode u_pad_scan_en 10 u_pad_vdd_s 10 u_pad_vss_s 10
  u_pad_iovdd_s 10 u_pad_iovss_s 10
}
place_pad_row IO_SOUTH [centred_start $south_test u_pad_scan_en $bank_gap_x \
  [expr {$south_end + 10}] $ring_end_x] $south_test

# east: forwarded clock at the centre, output supplies beside the drivers
set east {
  u_pad_vss_e 10 u_pad_iovdd_e0 10 u_pad_iovss_e0 10
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3 u_pad_out_clk
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
  10 u_pad_iovss_e1 10 u_pad_iovdd_e1 10 u_pad_vdd_e
}
place_pad_row IO_EAST [centred_start $east u_pad_out_clk [expr {$die_height / 2.0}] $ring_start $ring_end_y] $east

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
  -offset [list [expr {($::env(IO_WIDTH) - $::env(IO_BONDPAD_SIZE)) / 2.0}] [expr {-$::env(IO_BONDPAD_SIZE)}]]

remove_io_rows

# signal ports on the bond pads' Metal5, the top signal layer; the bond pad
# joins all its metals, and only the supplies keep their ports on TopMetal2
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ne "TopMetal2" } {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $metal5 {*}$rect
    }
  }
}
