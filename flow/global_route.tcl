source [file join [file dirname [info script]] corners.tcl]

read_db $build/cts_repair.odb
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
# delay cells for hold, as in the repair after the tree
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Signals use M2 to M7 and the clock M4 to M7. Nothing may route above M7,
# which the reduced platform no longer holds.
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform's adjustment of 0.25 on every layer. Lower values on M4 and
# M6 once cleared the overflow beside a cache column, but promised tracks
# that the detailed router could not give (57,932 markers in its first pass).
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# global_route stops with an error while any overflow remains
global_route -congestion_iterations 100 -congestion_report_file $build/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack

# repair on routed estimates
# Both repairs are capped. Without a cap the hold repair spent half an hour on
# one endpoint whose fix would have broken its setup.
# Routed wires came out slower than these estimates, and 102 pins broke the
# slew limit at the slow corner, so design repair keeps a margin.
# The setup and hold margins cover the step to routed wires, which took
# 25 ps of setup and 4.7 ps of hold in the second full pass.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 10 -max_iterations 300 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion_repair.rpt

# ASAP7's technology LEF states no antenna rules, so this finds nothing to
# repair unless the platform changes.
if { [check_antennas -report_file $build/global_route_antennas.rpt] } {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas -report_file $build/global_route_antennas.rpt
}

check_placement -verbose
estimate_parasitics -global_routing
report_design_area
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# supplies of the new cells
global_connect

write_db $build/global_route.odb
