source flow/common.tcl

# Extraction of a routed database in a session of its own (ODB to SPEF).
# Extraction rewrites the wires that it reads and drops the detailed
# router's patches, so a database that is routed again later must not be
# extracted in the same session.
read_libraries
read_db $::env(ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
