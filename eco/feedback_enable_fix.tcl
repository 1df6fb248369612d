source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source $flow/eco_procs.tcl
source [file join [file dirname [file normalize [info script]]] feedback_enable_procs.tcl]

# second round of the functional ECO
# The first round repaired the new cones on placement estimates. Routed, its
# read path to cross_ack_data missed by 6.3 ps at SS, behind an inverter of
# the patched netlist that drives 16 fF of routed wire. This round reads the
# first round's routed database with its own extraction and repairs the
# changed paths again, with every release 1.0 cell and net held as before.
read_db $build/feedback_enable.odb
set block [ord::get_db_block]
set prefix eco_fe_fix
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Placement estimates first and the extraction over them, so that the nets
# that this round changes are estimated again and every other net keeps its
# extracted parasitics. Both come after the incremental global route starts:
# read before it, the repair took a changed net's parasitics from the global
# routes and stopped (RSZ-0074) on a release 1.0 net whose routes it could
# not follow.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
eco_snapshot

# the new clock gate's drive
# Release 1.0's tree stage makes every clock gate ICGx4 ahead of the tree,
# since a gate's drive is not repaired later (flow/cts.tcl). The first round
# keeps the patched netlist's ICGx1 for the staged enable's new gate, and
# with the fourth attempt's held routing its eight registers' clock pins had
# the block's worst slew (88.9 ps at SS on the flow's own extraction of the
# first round, against 85.5 ps in the database of 2743e06, whose sign-off
# read 55.6 ps for them at TT, and release 1.0's worst of 65.2 ps at SS).
# The gate is made ICGx4 here, as the tree stage makes every gate, before
# the repair, so that its nets route again in this round. It is swapped
# before any parasitics are read: swapped after them, the repair stopped
# (EST-0104, inconsistent parasitics state).
set gate [$block findInst u_regs.u_enable_gate.u_icg]
if { $gate == "NULL" } {
  error "eco_fix: the new clock gate u_regs.u_enable_gate.u_icg is not in the database"
}
if { [string match ICGx1_* [[$gate getMaster] getName]] } {
  replace_cell u_regs.u_enable_gate.u_icg ICGx4_ASAP7_75t_L
  if { [[$gate getMaster] getName] != "ICGx4_ASAP7_75t_L" } {
    error "eco_fix: the new clock gate was not made ICGx4"
  }
  puts "eco_fix: u_regs.u_enable_gate.u_icg made ICGx4, as release 1.0's tree stage makes every gate"
}

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/feedback_enable.spef
}
report_corner_slack

# release 1.0's cells and every net that one of them drives are held
# A first try held only the nets that touch no ECO cell, and repair_design
# stopped (RSZ-3006) when it tried to split the loads of a release 1.0 net
# that feeds the new cones; such nets were buffered by the first round.
set stream [open $build/feedback_enable_added.txt]
set added {}
foreach name [split [read -nonewline $stream] \n] {
  dict set added $name 1
}
close $stream
set held 0
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] } {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  set touched 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]] } {
      set touched 1
    }
  }
  if { !$touched } {
    $net setDoNotTouch 1
  }
}
puts "eco_fix: $held release 1.0 cells held"

# Only paths through the ECO's cells are repaired. With release 1.0's paths
# timed too, repair turned to them once the new paths were mended and
# stopped (RSZ-0074) on a held net of release 1.0 whose global routes it
# could not follow, so every other endpoint is out of timing for the repair.
set ecocells {}
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    lappend ecocells $inst
  }
}
set others [patch_other_ends $ecocells]
set_false_path -to $others
set_false_path -to [all_outputs]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 15 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 6 -max_iterations 200 -verbose
puts "eco_fix: [patch_delay_cells ${prefix}_hold] delay cells in front of hold endpoints"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# this round's cells take its prefix and go on a list of their own
set renamed 0
set stream [open $build/feedback_enable_fix_added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $::eco_placed $name] } {
    if { ![string match ${prefix}* $name] } {
      $inst rename ${prefix}_repair_$renamed
      incr renamed
    }
    puts $stream [$inst getName]
  }
}
close $stream
puts "eco_fix: $renamed repair cells renamed"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

eco_legalize
puts "eco_fix: [eco_take_off_changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/feedback_enable_fix_congestion.rpt
global_connect

write_db $build/feedback_enable_fix_edit.odb
