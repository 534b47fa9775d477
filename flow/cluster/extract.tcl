source flow/cluster/open.tcl
read_db $::env(EXTRACT_DB)

# Extraction rewrites the router's wires, so it runs in a session of its own that saves no database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
