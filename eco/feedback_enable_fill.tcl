source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# release 1.0's fillers
# Each filler that the edit stage took out goes back to its own site unless
# a new cell stands there. The gaps left by those that stay out get new
# fillers, named with the ECO's prefix.
read_db $build/feedback_enable_clear.odb
set block [ord::get_db_block]
set db [ord::get_db]

set added {}
foreach list {feedback_enable_added feedback_enable_fix_added} {
  set stream [open $build/$list.txt]
  set added [concat $added [split [read -nonewline $stream] \n]]
  close $stream
}
set taken {}
foreach name $added {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "fill: added cell $name is not in the routed database"
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set replaced {}
set stream [open $build/feedback_enable_fillers.txt]
while { [gets $stream line] >= 0 } {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x < [lindex $span 1] && $right > [lindex $span 0] } {
        set free 0
        break
      }
    }
  }
  if { !$free } {
    lappend replaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set before [llength [$block getInsts]]
filler_placement -prefix eco_fe_FILLER_ $fillers
set new [expr {[llength [$block getInsts]] - $before}]
check_placement -verbose
global_connect

set stream [open $build/feedback_enable_fillers_replaced.txt w]
puts $stream [join $replaced \n]
close $stream
puts "fill: $restored fillers of release 1.0 back in place, [llength $replaced] replaced by new cells, $new new fillers"
write_db $build/feedback_enable_fill.odb
