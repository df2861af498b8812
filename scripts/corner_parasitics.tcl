# wire parasitics of a routed DEF for each timing corner, run in OpenROAD
# The layout is extracted once at nominal with the kit's rules and the LEF's
# cut resistances, as sign-off extracts it. Pad nets have no wires and get
# no parasitics, so they are timed with the pad's pin capacitance alone.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(PARASITICS_DIR)/nominal.spef
write_spef $nominal

# Each corner scales the capacitance unit, 12% up at slow and down at fast,
# as sign-off's maximum and minimum RC corners do. Resistance stays nominal.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set source [open $nominal r]
  set target [open $::env(PARASITICS_DIR)/$corner.spef w]
  while { [gets $source line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit] } {
      puts $target "*C_UNIT [expr {$scale * $factor}] $unit"
      break
    }
    puts $target $line
  }
  if { [eof $source] } {
    error "$nominal has no capacitance unit"
  }
  fcopy $source $target
  close $source
  close $target
}
