# detailed routing let up to M8 in a copy of its script
set script [lsearch -inline -glob $routing_scripts */detail_route.tcl]
set stream [open $script]
set text [read $stream]
close $stream
if { ![regsub {set_routing_layers -signal M2-M7} $text {set_routing_layers -signal M2-M8} text] } {
  error "$script sets no signal layers to change"
}
set copy [file join $::env(BUILD) case_detail_route.tcl]
set stream [open $copy w]
puts -nonewline $stream $text
close $stream
set routing_scripts [lmap name $routing_scripts {expr {$name == $script ? $copy : $name}}]
