# fec_top ECO round with the clock skew step at the tile ports
#
# The round is the stage's usual one (fec_top_eco.tcl) with port_skew_step
# (fec_top_skew.tcl) run right after incremental global routing has begun, so that the
# delay buffers are placed, legalized and routed with the round's other changes, and
# the round's setup and hold repair see them. The usual round script is left as it is,
# so that the rounds before this one keep their content stamps.
source [file join [file dirname [info script]] fec_top_skew.tcl]
rename global_route fec_global_route_stock
proc global_route {args} {
  fec_global_route_stock {*}$args
  if {"-start_incremental" in $args} {
    port_skew_step
  }
}
source [file join [file dirname [info script]] fec_top_eco.tcl]
