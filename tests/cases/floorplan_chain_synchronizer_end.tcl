# the first stage of the ring reset synchronizer moved to the end of the ring chain
source [file join [file dirname [info script]] floorplan_chain_links.tcl]
move_to_chain_end u_ring_reset_sync.stage1* 23
