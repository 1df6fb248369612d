source [file join [file dirname [info script]] corners.tcl]

read_db $build/eco_edit.odb
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)

# pins without access point
# On a routed database the router's pin-access step finds no access point
# for a few pins whose nets are already routed, even with no edit at all, and
# stops (DRT-1231). Their nets' wires are then taken off and the router runs
# again in a new session, since in the same session it went on from the
# failed attempt's markers and never cleared them (4,677 after 64 passes).
# The pins are read from this attempt's log.
set_routing_layers -signal M2-M7 -clock M4-M7
if { [catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message] } {
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  set stream [open $build/eco_route_$attempt.log]
  set text [read $stream]
  close $stream
  global_route -start_incremental
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    set wire [[$iterm getNet] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      puts "eco: wire of [[$iterm getNet] getName] taken off for $name"
    }
  }
  global_route -end_incremental
  write_db $build/eco_edit.odb
  error "eco: attempt $attempt stopped at pins without access point"
}
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
report_design_area

write_db $build/eco.odb
