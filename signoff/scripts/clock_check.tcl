# Clock insertion delay, skew and slew of a level at one corner, flat across the hierarchy

set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "%6d registers, insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
    [llength $sorted] $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

# insertion delay and skew
# Late arrivals of the rising edge, derate included, at the clock pins of the registers
# and SRAMs. At the top the tiles' registers are counted apart, all eight copies together.
set top [sta::top_instance]
set arrivals {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![readable $arrival]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set owner [expr {[[$pin instance] parent] eq $top ? $level : "fec_tile"}]
  foreach clock $clocks {
    dict lappend arrivals [list [get_property $clock name] $owner] $arrival
  }
}
check {![llength $unclocked] && [dict size $arrivals]} arrival \
  "[llength [sta::all_registers -clock_pins]] register clock pins, [llength $unclocked] without a propagated clock[listed unclocked $unclocked]"
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock owner
  puts [format "     %-12s %-8s %-8s %s" insertion $clock $owner [spread [dict get $arrivals $key]]]
}
if {[dict exists $arrivals [list clk fec_top]] && [dict exists $arrivals [list clk fec_tile]]} {
  puts [format "     %-12s %-8s %-8s %s" insertion clk both \
    [spread [concat [dict get $arrivals [list clk fec_top]] [dict get $arrivals [list clk fec_tile]]]]]
}

# clock network slew
# The network is traced from the clock sources through every pin the clock reaches,
# which stops at the register and SRAM clock pins.
set queue {}
foreach clock [all_clocks] {
  lappend queue {*}[get_property $clock sources]
}
set reached {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  foreach vertex [[lindex $queue $index] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set pin [[$edges next] to_pin]
      if {![dict exists $reached $pin] && [sta::is_clock $pin]} {
        dict set reached $pin 1
        lappend queue $pin
      }
    }
    $edges finish
  }
}

set largest 0.0
set largest_pin ""
set nets {}
foreach pin $queue {
  set slew [get_property $pin slew_max]
  if {[readable $slew] && $slew > $largest} {
    set largest $slew
    set largest_pin [get_full_name $pin]
  }
  if {[$pin net] ne "NULL"} {
    dict set nets [$pin net] 1
  }
}

# Each net's worst pin against its limit, the library's max_transition
set margin 1e30
set margin_text ""
set over_limit {}
set unread {}
foreach net [dict keys $nets] {
  set text [capture {report_check_types -max_slew -net $net -digits 1}]
  if {![regexp -line {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $text -> name limit slew slack]} {
    lappend unread [get_full_name $net]
    continue
  }
  if {$slack < 0} {
    lappend over_limit "$name $slew ps over $limit ps"
  }
  if {$slack < $margin} {
    set margin $slack
    set margin_text "$name $slew ps against $limit ps"
  }
}
check {[llength $queue] && ![llength $over_limit] && ![llength $unread] && $largest_pin ne ""} slew \
  [format "%d clock pins on %d nets, largest %.1f ps at %s, least margin %.1f ps at %s%s%s" \
    [llength $queue] [dict size $nets] $largest $largest_pin $margin $margin_text [listed over $over_limit] [listed unread $unread]]

# skew at the tile ports
# Every tile port meets a register inside, so each path through a port joins a top
# register and a tile register. The skew of a pair is the launch register's late
# arrival less the capture register's, which takes from the setup share of the port.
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

set port_budget 30
if {$level eq "fec_top"} {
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
  set worst -1e30
  set least 1e30
  set late 0
  foreach {launch capture} $pairs {
    set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    if {$skew > $port_budget} {
      incr late
    }
    if {$skew > $worst} {
      set worst $skew
      set worst_text "[get_full_name $launch] to [get_full_name $capture]"
    }
    if {$skew < $least} {
      set least $skew
      set least_text "[get_full_name $launch] to [get_full_name $capture]"
    }
  }
  # Each copy's worst pair into it and out of it, and the range of a delay on that
  # copy's clock pin that would bring both within the allowance at this corner
  # (empty where the lower end is above the upper).
  set by_copy {}
  foreach {launch capture} $pairs {
    set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    foreach copy $copies {
      if {[string first "$copy/" [get_full_name $capture]] == 0} {
        set key [list $copy in]
      } elseif {[string first "$copy/" [get_full_name $launch]] == 0} {
        set key [list $copy out]
      } else {
        continue
      }
      if {![dict exists $by_copy $key] || $skew > [dict get $by_copy $key]} {
        dict set by_copy $key $skew
      }
    }
  }
  foreach copy $copies {
    if {[dict exists $by_copy [list $copy in]] && [dict exists $by_copy [list $copy out]]} {
      set in [dict get $by_copy [list $copy in]]
      set out [dict get $by_copy [list $copy out]]
      puts [format "     %-12s %-18s into %6.1f ps, out of %6.1f ps, clock pin delay %6.1f to %6.1f ps" \
        port_skew $copy $in $out [expr {$in - $port_budget}] [expr {$port_budget - $out}]]
    }
  }
  set count [expr {[llength $pairs] / 2}]
  if {!$count} {
    report FAIL port_skew "no register pair found through [llength $ports] tile ports"
  } else {
    check {$worst <= $port_budget} port_skew \
      [format "%d register pairs through %d tile ports, %d launched more than %d ps late, up to %.1f ps from %s, and early by up to %.1f ps from %s" \
        $count [llength $ports] $late $port_budget $worst $worst_text [expr {-$least}] $least_text]
  }
}

puts "runtime [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0}]
