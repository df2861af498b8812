# usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# CORE_PERIOD in the environment sets the core clock that the constraints give
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top abeokuta_bpm

set_thread_count 4

# slow-corner libraries, standard cells first for the units and macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pad cells only where the chip top places them, and the cells the platform bars
# but the scan clock gate, which rtl/clock_gate.sv instantiates for each gated
# register group; synthesis infers no gate of its own (no --clock-gating)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their rtl names, so the equivalence and rtl checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file

# every pad stays, also those whose core side is read only once scan is stitched
set_dont_touch [get_cells u_pad_*]

# reset bypass muxes stay cells, so the raw reset never folds into a synchronized one
set_dont_touch [get_cells -hierarchical *u_bypass]

# the clock gates stay as instantiated, also one whose enable is constant
set_dont_touch [get_cells -hierarchical *u_gate_*]

# the forwarded clock keeps its own driver, so out_clk is not loaded onto the adc_clk pad
set_dont_touch [get_cells -hierarchical *u_clock_forward*]

synthesize -stages $out_dir/stages

report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5000 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/rules.rpt

write_netlist $out_dir/$top.v
