# fec_top hold round
#
# The round is the stage's usual one (fec_top_eco.tcl) with the hold step
# (fec_top_hold.tcl: delays ahead of the endpoints whose flat hold slack is short) run
# right after incremental global routing has begun, so that the delay buffers are
# legalized and routed with the round's other changes, and the round's slew, setup and
# hold repair see them. The scripts of the earlier rounds are left as they are, so that
# those rounds keep their content stamps.
source [file join [file dirname [info script]] fec_top_skew.tcl]
source [file join [file dirname [info script]] fec_top_hold.tcl]
rename global_route fec_global_route_stock
proc global_route {args} {
  fec_global_route_stock {*}$args
  if {"-start_incremental" in $args} {
    hold_step
  }
}
source [file join [file dirname [info script]] fec_top_eco.tcl]
