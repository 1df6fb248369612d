source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# repair of one round's held routing, with every net a regular net again
# ECO_STAGE names the round (feedback_enable or feedback_enable_fix). The
# held session (eco/feedback_enable_route.tcl) routed the changed nets
# against release 1.0's wires held as fixed shapes, and wrote its database
# with each held net's own wire back. The router does not judge a held shape
# against a new cell's layout or against the end-of-line and corner rules of
# a new wire beside it: at commit 40e3254 such a database routed with no
# marker in the held session, but sign-off's router check found 248 markers
# and its LVS three shorts where release 1.0 clock wires on M2 cross new
# flip-flops. This session reads the held database with every net regular
# and lets the router repair what it now finds, rerouting only the nets at
# its markers. A pin without access point (DRT-1231) puts its net on a list,
# and the next attempt, in a new session, takes that net's wire off first,
# as release 1.0's ECO rounds do.
set stage $::env(ECO_STAGE)
read_db $build/${stage}_held.odb
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)
set_routing_layers -signal M2-M7 -clock M4-M7

set taken_off {}
if { [file exists $build/${stage}_repair_taken_off.txt] } {
  set stream [open $build/${stage}_repair_taken_off.txt]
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
  puts "$stage: repair takes the wires of [llength $taken_off] nets off"
}

if { [catch {detailed_route -output_drc $build/${stage}_repair_drc.rpt -verbose 1} message] } {
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  set stream [open $build/${stage}_repair_$attempt.log]
  set text [read $stream]
  close $stream
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    lappend taken_off [[$iterm getNet] getName]
    puts "$stage: [[$iterm getNet] getName] goes on the repair list for $name"
  }
  set stream [open $build/${stage}_repair_taken_off.txt w]
  puts $stream [lsort -unique $taken_off]
  close $stream
  error "$stage: repair attempt $attempt stopped at pins without access point"
}
if { ![design_is_routed -verbose] } {
  error "$stage: the design has unrouted nets"
}
report_design_area

write_db $build/$stage.odb
