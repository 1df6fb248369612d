# chain 5 cut after its first flop, whose successor takes its own output as
# before stitching
source [file join [file dirname [info script]] floorplan_chain_links.tcl]
set block [ord::get_db_block]
set first [[next_scan_input [[$block findBTerm "scan_in\[5\]"] getNet]] getInst]
set second [[next_scan_input [[$first findITerm QN] getNet]] getInst]
[$second findITerm SI] disconnect
[$second findITerm SI] connect [[$second findITerm QN] getNet]
