# Hold misses of the top's registers, flat, at one corner (sta session)
#
# For the hold round (flow/scripts/fec_top_hold.tcl): the top's timing in a flow session
# reads the tiles through their Liberty views, where hold at the top registers that
# capture from a tile read 5 to 12 ps better than flat timing with the tiles' netlists
# and parasitics (the closing round's layout, runs/20: flat -6.0 ps on
# u_back.u_select.capture[55] at FF, +6.5 ps in the round's session). Every endpoint
# whose flat hold slack is under HOLD_TARGET (ps) is written to HOLD_OUT, a line each:
# the endpoint pin and its slack in ps. An endpoint inside a tile copy is left out, as
# the top cannot mend it; one that misses hold (slack under 0) stops the script.
set load_only 1
source [file join [file dirname [info script]] .. .. signoff scripts flat_timing.tcl]
if {$failures} {
  puts "hold_ends: the design did not load cleanly"
  exit 1
}
set target $::env(HOLD_TARGET)
set out [open $::env(HOLD_OUT) w]
set written 0
set left 0
set inside {}
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set copy ""
  foreach name $copies {
    if {[string first "$name/" $pin] == 0} {
      set copy $name
    }
  }
  if {$copy ne ""} {
    if {$slack < 0} {
      lappend inside "$pin [format %.1f $slack]"
    } else {
      incr left
    }
    continue
  }
  puts $out [format "%s\t%.2f" $pin $slack]
  incr written
}
close $out
if {[llength $inside]} {
  puts "hold_ends: [llength $inside] endpoints inside the tiles miss hold[listed {} $inside]"
  exit 1
}
puts "hold_ends: $written top endpoints under $target ps of hold slack at $corner ($left inside the tiles, not missed, left out)"
exit 0
