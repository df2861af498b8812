# one corner per tool run: a timing model of a block written with several
# corners loaded takes the slow clock-to-output at every corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# timing model
# the model counts latency from the clock ports, so source latency is zeroed
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name abeokuta_bpm \
  $::env(VIEW_LIB)
