# relinking of stitched chains, for the chain cases

# the scan input that a net reaches through buffers and delay cells
proc next_scan_input {net} {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [$net getITerms] {
      set master [[[$pin getInst] getMaster] getName]
      if { [string match SDFH* $master] && [[$pin getMTerm] getName] == "SI" } {
        return $pin
      }
      if { [regexp {^(BUF|HB)} $master] && [$pin isInputSignal] } {
        lappend nets [[[$pin getInst] findITerm Y] getNet]
      }
    }
  }
  error "no scan input behind [$net getName]"
}

# The flop's successor takes the flop's scan input, the flop takes the
# chain's last output, and the chain's scan_out buffer takes the flop's QN.
proc move_to_chain_end {pattern chain} {
  set block [ord::get_db_block]
  set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern] 0]
  if { $flop == {} } {
    error "no flop matches $pattern"
  }
  set flop [$block findInst $flop]
  set input [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  set successor [next_scan_input $output]

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer {}
  foreach pin [$port_net getITerms] {
    if { [$pin isOutputSignal] } {
      set port_buffer [[$pin getInst] findITerm A]
    }
  }
  set end [$port_buffer getNet]

  $successor disconnect
  $successor connect $input
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $end
  $port_buffer disconnect
  $port_buffer connect $output
}
