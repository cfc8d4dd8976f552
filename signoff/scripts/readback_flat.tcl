# Port timing of the routed block, flat across the hierarchy, at one corner

# The loading is the flat timing's own, with the read-back constraints in place of the
# block's.
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
source [file join [file dirname [info script]] readback_slack.tcl]

set slacks [setting SLACKS]
lassign [write_port_slacks $slacks] count setup hold
check {$setup > 0} slacks "$count port bits, $setup timed for setup, $hold for hold, in $slacks"

puts "runtime [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0}]
