# Clock arrival and slack of a level's final layout under one SDC, every corner in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Without -corner, read_spef annotates the first corner only, so it is read for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The project's constraints read the mode from SIGNOFF_MODE and add the port driving
# cell only when FEC_VIEWS is not set. The set takes them as the flow does.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
unset -nocomplain ::env(FEC_VIEWS)
read_sdc $::env(HANDOFF_SDC)
set corners $::env(CORNERS)

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# reference pins
# at_mean_arrival keeps the pin it returned to the SDC for each clock.
if {[info exists ::env(HANDOFF_ARRIVAL)]} {
  set chosen {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $::clock_arrival::chosen($key)} {
      utl::error FLW 960 "handoff: the SDC referred $clock to two different pins"
    }
    dict set chosen $clock $::clock_arrival::chosen($key)
  }
  if {![dict size $chosen]} {
    utl::error FLW 961 "handoff: $::env(HANDOFF_SDC) took no reference pin from at_mean_arrival"
  }

  set out [open $::env(HANDOFF_ARRIVAL) w]
  puts $out "# at_mean_arrival on $::env(HANDOFF_ODB) with $::env(HANDOFF_SPEF), mode $::env(HANDOFF_MODE)"
  puts $out [list set corners $corners]
  puts $out [list set clocks [dict keys $chosen]]
  dict for {clock pin} $chosen {
    set name [sta::get_full_name $pin]
    set again [at_mean_arrival $clock]
    if {[lindex $again 3] ne $pin} {
      utl::error FLW 962 "handoff: at_mean_arrival $clock gives [sta::get_full_name [lindex $again 3]] after the SDC, $name in it"
    }

    # The delivered SDC names the pin by get_pins, which must find it alone.
    set found [get_pins $name]
    if {[llength $found] != 1 || [lindex $found 0] ne $pin} {
      utl::error FLW 963 "handoff: get_pins {$name} finds [llength $found] pins, not the reference pin alone"
    }

    lassign [::clock_arrival::measure $clock] measured pins means
    puts $out [list set reference($clock) $name]
    foreach corner $corners {
      set mean [dict get $means $corner]
      set nearest ""
      dict for {other times} $pins {
        set offset [expr {abs([dict get $times $corner] - $mean)}]
        if {$nearest eq "" || $offset < $nearest} {
          set nearest $offset
        }
      }
      puts $out [list set mean($clock,$corner) [ps $mean]]
      puts $out [list set arrival($clock,$corner) [ps [dict get $pins $pin $corner]]]
      puts $out [list set nearest($clock,$corner) [ps $nearest]]
      utl::info FLW 964 [format "handoff: %s at %s, mean %.1f ps, %s %.1f ps, nearest register %.1f ps off the mean" \
        $clock $corner [sta::time_sta_ui $mean] $name [sta::time_sta_ui [dict get $pins $pin $corner]] [sta::time_sta_ui $nearest]]
    }
  }
  close $out
}

# slack and unconstrained endpoints
if {[info exists ::env(HANDOFF_FIGURES)]} {
  set out [open $::env(HANDOFF_FIGURES) w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {item side} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $side]
      puts $out "${item}_slack\t$corner\t[expr {abs($worst) > 1 ? "none" : [ps $worst]}]"
      puts $out "${item}_tns\t$corner\t[ps [sta::total_negative_slack_scene_cmd $scene $side]]"
    }
  }
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set count 0
  regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count
  puts $out "unconstrained\tall\t$count"
  close $out
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_FIGURES).sdc
  set out [open $::env(HANDOFF_FIGURES).check_setup w]
  puts -nonewline $out $text
  close $out
}
