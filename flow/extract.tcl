source [file join [file dirname [info script]] corners.tcl]

read_db $build/detail_route.odb

# Extraction rewrites the routed wires it reads (the router's patches are
# dropped), so it runs in a session of its own and the database is not
# written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.part.spef
file rename -force $build/detail_route.part.spef $build/detail_route.spef
