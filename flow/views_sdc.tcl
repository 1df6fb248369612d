set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set views $::env(VIEWS)
set mode $::env(MODE)
set flow [file dirname [file normalize [info script]]]
source $platform/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# every corner with its parasitics
# at_mean_arrival then picks the reference register nearest the mean clock
# arrival over all three corners, so one SDC serves each of them.
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach ram {fakeram7_128x64 fakeram7_64x28 fakeram7_256x34} {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
}

read_db $build/final.odb
foreach corner {SS TT FF} {
  read_spef -corner $corner $views/vti_$corner.spef
}

# project constraints after the tree, resolved
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
set sdc $views/vti_$mode.sdc
write_sdc -no_timestamp $sdc.part

# The written SDC must stand alone, so it may source no file and name no
# tool's folder.
set file [open $sdc.part]
set text [read $file]
close $file
set found [regexp -all -inline -line {^.*((^|;|\[)\s*source\s|/opt/).*$} $text]
if { [llength $found] > 0 } {
  error "views_sdc: the $mode SDC still sources or names a tool file: [lindex $found 0]"
}
file rename -force $sdc.part $sdc
