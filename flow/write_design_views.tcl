foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
if { ![info exists ::env(VIEW_DIR)] } {
  exit
}

# physical-only masters: fill, taps, antenna diodes, pad fillers, bond pads
# and corners, or any master in use without a Liberty cell and signal pins
set physical {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set type [$master getType]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { [string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]
       || [string match CORE_ANTENNACELL* $type] || [string match PAD_SPACER* $type]
       || [string match COVER* $type] || [string match ENDCAP* $type]
       || ([get_lib_cells -quiet $name] eq {} && $signals == 0) } {
    lappend physical $name
  }
}
puts "physical-only masters: [lsort $physical]"

# instance counts, for the read-back of the netlists
set logical 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $physical } {
    incr logical
  }
}
set counts [open $::env(VIEW_COUNTS) w]
puts $counts "abeokuta_bpm.v $logical"
puts $counts "abeokuta_bpm_lvs.v [llength [[ord::get_db_block] getInsts]]"
close $counts

# netlists
write_verilog -remove_cells $physical $::env(VIEW_DIR)/abeokuta_bpm.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/abeokuta_bpm_lvs.v

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/abeokuta_bpm.lef
