# the platform's top routing layer left out of a copy of its config.mk
set stream [open $platform_config]
set text [read $stream]
close $stream
if { ![regsub -line {^export MAX_ROUTING_LAYER\s.*$} $text {} text] } {
  error "$platform_config sets no MAX_ROUTING_LAYER to remove"
}
set platform_config [file join $::env(BUILD) case_config.mk]
set stream [open $platform_config w]
puts -nonewline $stream $text
close $stream
