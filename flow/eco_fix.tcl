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

# Hold cells on failing setup paths
# The hold repair at global route works on placement estimates. On the first
# round's extraction every hold cell on a failing setup path had 70 to 150 ps
# of hold slack at the fast corner through it, and one of them drove 13 loads
# of a cache bank's tag write data at 239 ps (the worst path, -41.4 ps). Each
# such cell becomes a plain buffer of its threshold flavour and drive for its
# fanout, and is put back where the hold slack through it would fall below
# MARGIN ps at either corner. Resizing keeps every net, so the incremental
# global route has nothing to merge.
proc eco_swap_hold_cells {margin} {
  set swapped 0
  set tried {}
  for { set round 0 } { $round < 4 } { incr round } {
    set cells {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set name [get_full_name $cell]
        if { [string match HB* [get_property $cell ref_name]] && ![dict exists $tried $name] } {
          dict set cells $name 1
        }
      }
    }
    if { [dict size $cells] == 0 } {
      break
    }
    foreach name [dict keys $cells] {
      dict set tried $name 1
      set old [get_property [get_cells $name] ref_name]
      if { ![regexp {_ASAP7_75t_([A-Z]+)$} $old -> flavour] } {
        error "eco_fix: no threshold flavour in $old"
      }
      set out [get_pins $name/Y]
      set fanout [llength [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"]]
      set new [expr { $fanout > 4 ? "BUFx4_ASAP7_75t_$flavour" : "BUFx2_ASAP7_75t_$flavour" }]
      replace_cell $name $new
      if { [get_property $out slack_min] < $margin } {
        replace_cell $name $old
      } else {
        incr swapped
      }
    }
  }
  return $swapped
}
puts "eco_fix: [eco_swap_hold_cells 10] hold cells on failing setup paths swapped for plain buffers"
# The swaps leave parasitics marked stale, which the repairs refuse (EST-0104),
# and the worst slack that the timer keeps read -412.8 ps after them where no
# path was below -34.3 ps. Estimating and reading the extraction again gives
# every net, the swapped cells' too, its extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corner_slack

# The margins are wider than the first round's, since the nets that this
# round changes are timed on placement estimates until they are routed again.
repair_design -slew_margin 15 -cap_margin 15
# Buffer removal merges two nets' global routes, which stopped the first run
# of this round on the routed block (GRT-0703, no segment at a pin).
repair_timing -setup -setup_margin 15 -max_iterations 200 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 6 -max_iterations 200 -verbose
puts "eco_fix: [eco_delay_cells eco_fix_hold] delay cells in front of hold endpoints"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

eco_legalize
puts "eco_fix: [eco_take_off_changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_fix_congestion.rpt
global_connect

write_db $build/eco_fix_edit.odb
