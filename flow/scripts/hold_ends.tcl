# Hold misses of the top's registers, flat, at one corner (sta session)
#
# For the hold round (flow/scripts/fec_top_hold.tcl): the top's timing in a flow session
# reads the tiles through their Liberty views, where hold at the top registers that
# capture from a tile read 5 to 12 ps better than flat timing with the tiles' netlists
# and parasitics (the closing round's layout, runs/20: flat -6.0 ps on
# u_back.u_select.capture[55] at FF, +6.5 ps in the round's session). Every endpoint
# whose flat hold slack is under HOLD_TARGET (ps) is written to HOLD_OUT, a line each:
# the endpoint pin and its slack in ps. An endpoint inside a tile copy is left out of
# the plan, as the round's hold step cannot name it; one that misses hold (slack under
# 0) stopped the script until the tree stage gave every tile pin a buffer of its own,
# which moved tile 0 later and left g_tile[0].u_tile/disp_load_q 2.0 ps short at FF
# on the routed layout (runs/29). Such misses are now counted in CHECKS_OUT ("inside
# COUNT WORST_SLACK"), where they make the ECO stage run a further round, and left to
# the round's own hold repair, which sees the tile's input pins through its view. With
# CHECKS_OUT unset they still stop the script.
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
set checks_out [expr {[info exists ::env(CHECKS_OUT)] && $::env(CHECKS_OUT) ne ""}]
set inside_worst 0.0
foreach entry $inside {
  set inside_worst [expr {min($inside_worst, [lindex $entry 1])}]
}
if {[llength $inside]} {
  puts "hold_ends: [llength $inside] endpoints inside the tiles miss hold[listed {} $inside]"
  if {!$checks_out} {
    exit 1
  }
}
puts "hold_ends: $written top endpoints under $target ps of hold slack at $corner ($left inside the tiles, not missed, left out)"
# With CHECKS_OUT set, the same session writes the worst setup slack and the slew
# pins over their limit, for the ECO stage's decision on a further round
# (flow/scripts/eco_need.py): "setup SLACK", "slew COUNT WORST_SLACK" and "inside
# COUNT WORST_SLACK" (hold misses inside the tiles), in ps.
if {$checks_out} {
  set setup [worst_slack -max]
  set slew_count [sta::max_slew_violation_count]
  set slew_slack [sta::max_slew_check_slack]
  if {![readable $setup] || ![string is integer -strict $slew_count] || ![readable $slew_slack]} {
    puts "hold_ends: setup $setup or slew $slew_count/$slew_slack not readable"
    exit 1
  }
  set checks [open $::env(CHECKS_OUT) w]
  puts $checks [format "setup\t%.2f" $setup]
  puts $checks [format "slew\t%d\t%.2f" $slew_count $slew_slack]
  puts $checks [format "inside\t%d\t%.2f" [llength $inside] $inside_worst]
  close $checks
  puts [format "hold_ends: worst setup slack %.1f ps, %d pins over their slew limit (worst slack %.1f ps) at %s" \
    $setup $slew_count $slew_slack $corner]
}
exit 0
