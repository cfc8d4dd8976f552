# Clock insertion delay and skew of a level at one corner, by branch

# The flow calls this once for each corner, so that the arrivals are that corner's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_SOURCE).odb

# The clocks come first, so that the clock nets get clock wire parasitics. Slack is
# left out here, because the port delays would count from a mean arrival measured
# before the parasitics.
set ::clock_tree_built 1
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]

# Routed stages are extracted, earlier ones estimated from placement.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(RESULTS_DIR)/$::env(CLOCK_SOURCE).spef
if {$routed && [file exists $spef]} {
  read_spef $spef
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/clock_report.spef
  write_spef $spef
  read_spef $spef
} else {
  # The tree is routed from M4 up (MIN_CLK_ROUTING_LAYER), at about 20 ohm/um
  # against the platform's blanket 51 ohm/um for clock wires.
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
}

# Late arrival at every register clock pin, grouped by the clock gate in front of it.
# A register with no gate in front is on the free branch.
set branches {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  set branch free
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  dict lappend branches $branch $arrival
}

set all {}
puts [format "clock_report %s %s %s" $::env(DESIGN_NAME) $::env(CLOCK_SOURCE) $::env(CORNERS)]
puts [format "%-36s %6s %8s %8s %8s %8s" branch sinks min_ps mean_ps max_ps spread_ps]
foreach branch [lsort [dict keys $branches]] {
  set arrivals [lsort -real [dict get $branches $branch]]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f" $branch [llength $arrivals] $low \
    [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
  set all [concat $all $arrivals]
}
set all [lsort -real $all]
set low [lindex $all 0]
set high [lindex $all end]
puts [format "insertion_delay_ps %.1f to %.1f, skew_ps %.1f, registers %d, corner %s" \
  $low $high [expr {$high - $low}] [llength $all] $::env(CORNERS)]

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
