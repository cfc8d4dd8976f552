# Worst setup and hold slack at each port bit but the clocks, one line a bit, for the
# Liberty and the flat session alike

proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.2f $value]
  }
  return untimed
}

# Returns the number of bits written and how many of them are timed for setup and for hold
proc write_port_slacks {file} {
  set lines {}
  set setup 0
  set hold 0
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_full_name $pin]
    if {$name in {clk ring_clk}} {
      continue
    }
    set late [slack_text [get_property $pin slack_max]]
    set early [slack_text [get_property $pin slack_min]]
    incr setup [expr {$late ne "untimed"}]
    incr hold [expr {$early ne "untimed"}]
    lappend lines [join [list $name [get_property $pin direction] $late $early] \t]
  }
  $pins finish

  set channel [open $file w]
  puts $channel [join [lsort -dictionary $lines] \n]
  close $channel
  return [list [llength $lines] $setup $hold]
}
