source flow/setup.tcl
read_db $::env(ODB)
design_settings

# Extraction rewrites the routed wires, so it runs in a session of its own and leaves the database as it was.
# The rules are those of the OpenROAD flow's platform for this kit, the same that sign-off reads.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
