# ----------------------------------------------------------------
# extract.tcl: parasitics of a routed database, in a session of its own
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/net_names.tcl

# The database is not written again here: extraction drops the router's
# patches from the wires. Nets are renamed as in the session that reads
# the SPEF, which renames them the same way.
read_db $::env(EXTRACT_ODB)
rename_instance_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
