# fec_top closing ECO round
#
# The round is the stage's usual one (fec_top_eco.tcl) with the closing steps
# (fec_top_close.tcl: the slew pins on nets across a tile, the large clock buffers in
# the narrow row segments, the clock skew step at the tile ports held to the window of
# the port registers, and the early port registers) run right after incremental global
# routing has begun, so that their buffers and moves are legalized and routed with the
# round's other changes, and the round's slew, setup and hold repair see them. The
# usual round script is left as it is, so that the rounds before this one keep their
# content stamps.
source [file join [file dirname [info script]] fec_top_skew.tcl]
source [file join [file dirname [info script]] fec_top_close.tcl]
rename global_route fec_global_route_stock
proc global_route {args} {
  fec_global_route_stock {*}$args
  if {"-start_incremental" in $args} {
    close_step
  }
}
source [file join [file dirname [info script]] fec_top_eco.tcl]
