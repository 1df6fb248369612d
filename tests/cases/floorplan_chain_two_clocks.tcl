# a ring node register moved to the end of core chain 22
source [file join [file dirname [info script]] floorplan_chain_links.tcl]
move_to_chain_end u_ring.u_crossing.cross_req_write* 22
