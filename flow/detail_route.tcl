source [file join [file dirname [info script]] corners.tcl]

read_db $build/global_route.odb

# The router runs to its own end: zero markers, or its last iteration. Its
# result depends on the thread count, which corners.tcl fixes at 8.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/detail_route_drc.rpt -output_maze $build/detail_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/detail_route_antennas.rpt
if { ![design_is_routed] } {
  error "detail route: the design has unrouted nets"
}
report_design_area

write_db $build/detail_route.odb
