set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)
set flow [file dirname [file normalize [info script]]]
source $platform/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# one corner in the session
# With several corners loaded, write_timing_model can give the fast model the
# slow corner's clock-to-output, so every corner has a session of its own.
if { $corner ni {SS TT FF} } {
  error "views_model: unknown corner $corner"
}
foreach flavour {LVT RVT SLVT} {
  foreach part {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach ram {fakeram7_128x64 fakeram7_64x28 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

read_db $build/final.odb

# parasitics
# The kit has one set of extraction rules for every corner, so the three
# SPEF files hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/vti_$corner.spef
write_spef $spef.part
read_spef $spef.part

# constraints without the clock ports' driver
# write_timing_model counts a clock port's driving cell into every arc, so the
# model is written from a run-time copy of the SDC whose driving cell is on
# the data inputs only.
set file [open $flow/vti.sdc]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if { $count != 1 } {
  error "views_model: expected one set_driving_cell on \[all_inputs\] in vti.sdc, found $count"
}
set sdc $build/views_model_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc

# clock ports left undriven
write_sdc -no_timestamp $build/views_model_$corner.resolved.sdc
set file [open $build/views_model_$corner.resolved.sdc]
set resolved [read $file]
close $file
if { [regexp -line {^set_driving_cell .*\[get_ports \{(core_clk|ring_clk)\}\]} $resolved line] } {
  error "views_model: a clock port keeps its driving cell: $line"
}
if { ![regexp -line {^set_driving_cell .*\[get_ports \{qi_valid\}\]} $resolved] } {
  error "views_model: the data inputs lost their driving cell"
}

report_worst_slack -max
report_worst_slack -min

# timing model
set model $views/vti_$corner.lib
write_timing_model -library_name vti_$corner -cell_name vti $model.part
file rename -force $spef.part $spef
file rename -force $model.part $model
