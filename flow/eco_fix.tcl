source [file join [file dirname [info script]] corners.tcl]

# second round of the ECO stage
# The first round repairs on the routed block's extraction, but the nets of
# the cells it adds have no parasitics while it repairs: its new clock
# buffers moved the clock of a few scan-in endpoints after routing (hold
# -12.8 ps at the slow corner on its database), and one of its wire buffers
# drove four registers over the slew and capacitance limits. This round reads
# the first round's routed database with its own extraction and repairs
# slew, capacitance, setup and hold on the data paths only; the clock tree
# is left as the first round made it.
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Placement estimates first and the extraction over them: every net that
# the repair leaves alone keeps its extracted parasitics, and every net that
# it changes or adds is estimated again from placement. Without the
# estimates such nets had no wire at all in the repair (a first run of this
# round: one of its slew buffers read 321.6 ps and one endpoint -2.9 ps of
# setup once routed, where the repair had left +3.6 ps).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
file delete $build/eco_fix_taken_off.txt

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
source $flow/eco_procs.tcl
eco_snapshot

# The margins are wider than the first round's, since the nets that this
# round changes are timed on placement estimates until they are routed again.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 15 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 6 -max_iterations 200 -verbose
puts "eco_fix: [eco_delay_cells eco_fix_hold] delay cells in front of hold endpoints"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

eco_legalize
puts "eco_fix: [eco_take_off_changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_fix_congestion.rpt
global_connect

write_db $build/eco_fix_edit.odb
