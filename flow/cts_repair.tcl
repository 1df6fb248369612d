source [file join [file dirname [info script]] corners.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# The platform's *xp* pattern also bars the delay cells HB1xp67 to HB4xp67,
# which give hold repair far more delay for their area than a string of
# buffers, so they are allowed again here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
report_corner_slack

# design rules, setup, then hold at both corners
# Each clock gate's enable now fans out to every copy of the gate, so its net
# is buffered first. The hold margin covers the step from placement estimates
# to routed wires. The macros' inputs need 50 ps of hold at every corner,
# which their Liberty states, so most hold buffers go into the bank channels.
# The setup margin covers the loss from here to global route (1.7 ps here,
# then 9.0 ps short after the global-route repair and 34.1 ps once routed,
# in the second full pass).
repair_design
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 5 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# supplies of the new cells
global_connect

write_db $build/cts_repair.odb
