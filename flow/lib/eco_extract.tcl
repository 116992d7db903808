# OpenRCX extraction of one database to SPEF, in a process of its own: the
# ECO stage (eco.tcl) calls it, because OpenRCX reorders the wires that it
# reads, and a detailed route in the same session then met zero-length
# segments and a million false violations (runs/engine_eco_1.rst).
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
