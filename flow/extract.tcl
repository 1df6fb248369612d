source [file join [file dirname [info script]] corners.tcl]

# EXTRACT_STAGE names the routed database: detail_route for the ECO stage's
# first round, eco for its second.
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

# Extraction rewrites the routed wires it reads (the router's patches are
# dropped), so it runs in a session of its own and the database is not
# written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.part.spef
file rename -force $build/$stage.part.spef $build/$stage.spef
