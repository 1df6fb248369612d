source [file join [file dirname [info script]] corners.tcl]

read_db $build/global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7
# The router stops after its fourth pass (iterations 0 to 3), whatever is
# left. On this block the first three take 20 to 27 minutes each, so the
# markers are listed for the sign-off run and left for repair on the routed
# database.
detailed_route -output_drc $build/detail_route_drc.rpt -output_maze $build/detail_route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 3 -verbose 1

check_antennas -report_file $build/detail_route_antennas.rpt
if { ![design_is_routed] } {
  error "detail route: the design has unrouted nets"
}
report_design_area

write_db $build/detail_route.odb
