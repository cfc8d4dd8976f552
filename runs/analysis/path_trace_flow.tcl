# One endpoint's worst path as an ECO round's session reads it (openroad)
#
# An analysis for the run records, not a check: the layout of a round's results folder
# (ECO_SOURCE_DIR) is loaded as flow/scripts/fec_top_eco.tcl loads it (the flow's
# constraints, propagated clocks, the tiles and SRAMs by their Liberty views, the
# extraction read for each corner loaded), and the path to TRACE_TO is printed for
# TRACE_DELAY (max or min) at each corner. Run by make -f Makefile -f runs/analysis/analysis.mk
# path-trace-flow; compare with path-trace there, which times the same layout flat.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# TRACE_STAGE names the database (6_final by default); a stage without extracted
# parasitics beside it (3_place) is timed on the placement estimate with ideal clocks.
set stage [expr {[info exists ::env(TRACE_STAGE)] && $::env(TRACE_STAGE) ne "" ? $::env(TRACE_STAGE) : "6_final"}]
read_db $::env(ECO_SOURCE_DIR)/$stage.odb
set spef $::env(ECO_SOURCE_DIR)/$stage.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
}
# With TRACE_SDC_LAST=1 the constraints are read after the extraction, as flat timing
# reads them, so that the port delays' reference is chosen on the extracted timing
set sdc_last [expr {[info exists ::env(TRACE_SDC_LAST)] && $::env(TRACE_SDC_LAST) eq "1" && [file exists $spef]}]
if {[file exists $spef] && !$sdc_last} {
  read_sdc $::env(FEC_SDC)
} elseif {![file exists $spef]} {
  # the stage's own constraints, as the flow wrote them
  read_sdc $::env(ECO_SOURCE_DIR)/$stage.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if {$sdc_last} {
    read_sdc $::env(FEC_SDC)
  }
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
# With TRACE_DELAY=slew the pins over 288 ps (the library's 320 ps less 10%) are listed
# at the slow corner, the tiles' and SRAMs' pins with them, since the design limit
# reaches the pins that have no limit of their own
if {$::env(TRACE_DELAY) eq "slew"} {
  set_max_transition 288 [current_design]
  report_check_types -max_slew -violators -digits 1
  puts "path_trace_flow: worst 0 ps (slew listing)"
  exit 0
}
# the registers that the constraints' port delays take as their reference (chosen when
# the constraints were read, as in the round's session), with their arrival now
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set ref $::clock_arrival::chosen($key)
    puts [format "path_trace_flow: port reference %s, arrival now %.1f ps (late, rise)" $key \
      [get_property $ref arrival_max_rise]]
  }
}
# TRACE_TO is a pattern (the layout's names escape their brackets); it must match one pin,
# or one port of the block
set pin [get_pins -quiet $::env(TRACE_TO)]
if {![llength $pin]} {
  set pin [get_ports -quiet $::env(TRACE_TO)]
}
if {[llength $pin] != 1} {
  utl::error FLW 1005 "path_trace_flow: $::env(TRACE_TO) matches [llength $pin] pins: [lrange [get_full_name $pin] 0 5]"
}
foreach corner $::env(CORNERS) {
  puts "path_trace_flow: corner $corner"
  report_checks -path_delay $::env(TRACE_DELAY) -to $pin -scenes $corner -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1
}
puts "path_trace_flow: worst [sta::time_sta_ui [sta::worst_slack_cmd $::env(TRACE_DELAY)]] ps over the corners loaded"
# With TRACE_ESTIMATE=1 the path is printed again with every net on the placement
# estimate, as the resizer times a net that it has changed
if {[info exists ::env(TRACE_ESTIMATE)] && $::env(TRACE_ESTIMATE) eq "1"} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    puts "path_trace_flow: corner $corner, placement estimate"
    report_checks -path_delay $::env(TRACE_DELAY) -to $pin -scenes $corner -format full_clock_expanded \
      -fields {input_pin slew cap fanout} -digits 1
  }
  puts "path_trace_flow: worst [sta::time_sta_ui [sta::worst_slack_cmd $::env(TRACE_DELAY)]] ps over the corners loaded, placement estimate"
}
