# wire parasitics of the routed layout with the platform's rules, written at
# nominal and scaled to each corner outside
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
