# Register pairs through the tile ports of the top, flat, at one corner (sta session)
#
# For the clock skew round (flow/scripts/fec_top_skew.tcl): every path through a tile
# port joins a top register and a tile register, as in the own clock check. Each pair's
# clock skew is the launch register's late clock arrival less the capture register's.
# Written to PAIRS_OUT a pair a line: direction (in: the top launches into the copy,
# out: the copy launches into the top), the top register's clock pin, the copy, the
# skew in ps.
set load_only 1
source [file join [file dirname [info script]] .. .. signoff scripts flat_timing.tcl]
if {$failures} {
  puts "port_pairs: the design did not load cleanly"
  exit 1
}

proc clock_pin {pin} {
  set inst [$pin instance]
  if {[$pin is_top_level_port] || $inst eq "NULL"} {
    return ""
  }
  set pins [$inst pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other is_register_clock]} {
      set found $other
    }
  }
  $pins finish
  return $found
}

set ports {}
foreach copy $copies {
  set pins [[sta::find_instance $copy] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] ne "NULL" && [get_full_name $pin] ne "$copy/clk"} {
      lappend ports $pin
    }
  }
  $pins finish
}
# The paths are read whole before any arrival is asked for, which would free them.
set pairs {}
foreach path [find_timing_paths -path_delay max -through $ports -group_path_count 1000000 -endpoint_path_count 1] {
  set launch [clock_pin [get_property $path startpoint]]
  set capture [get_property $path endpoint_clock_pin]
  if {$launch ne "" && $capture ne "" && $capture ne "NULL"} {
    lappend pairs $launch $capture
  }
}
proc copy_of {name} {
  foreach copy $::copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return ""
}
set out [open $::env(PAIRS_OUT) w]
set written 0
set odd {}
foreach {launch capture} $pairs {
  set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
  set from [copy_of [get_full_name $launch]]
  set to [copy_of [get_full_name $capture]]
  if {$from eq "" && $to ne ""} {
    puts $out [format "in\t%s\t%s\t%.2f" [get_full_name $launch] $to $skew]
  } elseif {$from ne "" && $to eq ""} {
    puts $out [format "out\t%s\t%s\t%.2f" [get_full_name $capture] $from $skew]
  } else {
    lappend odd "[get_full_name $launch] to [get_full_name $capture]"
  }
  incr written
}
close $out
if {!$written || [llength $odd]} {
  puts "port_pairs: $written pairs, [llength $odd] not between the top and one copy[listed {} $odd]"
  exit 1
}
puts "port_pairs: $written pairs through [llength $ports] tile ports at $corner"
exit 0
