source [file join [file dirname [info script]] corners.tcl]

# ECO_STAGE names the round: eco (the first) or eco_fix (the second).
set stage $::env(ECO_STAGE)
read_db $build/${stage}_edit.odb
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)

# pins without access point
# On a routed database the router's pin-access step finds no access point
# for a few pins whose nets are already routed, even with no edit at all, and
# stops (DRT-1231). The database that a failed attempt wrote back had no
# wire left on any net, so a failed attempt only writes the named pins' nets
# to a list, and the next attempt, in a new session, reads the edited
# database again and takes off those nets' wires before routing. A retry in
# the same session went on from the failed attempt's markers and never
# cleared them.
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    incr routed
  }
}
puts "$stage: attempt $attempt starts with $routed nets routed"
set_routing_layers -signal M2-M7 -clock M4-M7
set taken_off {}
if { [file exists $build/${stage}_taken_off.txt] } {
  set stream [open $build/${stage}_taken_off.txt]
  set taken_off [read -nonewline $stream]
  close $stream
  global_route -start_incremental
  foreach name $taken_off {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "$stage: wires of [llength $taken_off] nets taken off"
}

if { [catch {detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1} message] } {
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  set stream [open $build/${stage}_route_$attempt.log]
  set text [read $stream]
  close $stream
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    lappend taken_off [[$iterm getNet] getName]
    puts "$stage: [[$iterm getNet] getName] goes on the list for $name"
  }
  set stream [open $build/${stage}_taken_off.txt w]
  puts $stream [lsort -unique $taken_off]
  close $stream
  error "$stage: attempt $attempt stopped at pins without access point"
}
if { ![design_is_routed -verbose] } {
  error "$stage: the design has unrouted nets"
}
report_design_area

write_db $build/$stage.odb
