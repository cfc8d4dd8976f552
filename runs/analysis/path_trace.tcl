# One endpoint's worst path, flat, with every stage's cell, load, slew and delay (sta)
#
# An analysis for the run records, not a check. The block is loaded as flat timing
# loads it (signoff/scripts/flat_timing.tcl, the same settings: LEVEL, CORNER,
# SIGNOFF_MODE, SDC, the netlists and parasitics), and the path to TRACE_TO (a pin or a
# port) is printed for setup (TRACE_DELAY=max) or hold (min). Run by make -f Makefile
# -f runs/analysis/analysis.mk path-trace.
set load_only 1
source [file join [file dirname [info script]] .. .. signoff scripts flat_timing.tcl]
if {$failures} {
  puts "path_trace: the design did not load cleanly"
  exit 1
}
set pin [setting TRACE_TO]
# a pin of an instance, or a port of the block
set pins [get_pins -quiet $pin]
if {$pins eq ""} {
  set pins [get_ports -quiet $pin]
}
if {$pins eq ""} {
  puts "path_trace: no pin or port $pin"
  exit 1
}
# With TRACE_DELAY=slew the pin's net and the worst slew pins are printed instead
if {[setting TRACE_DELAY] eq "slew"} {
  set net [get_nets -of_objects $pins]
  report_net -digits 1 [get_full_name $net]
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set_max_transition 288 [current_design]
  report_check_types -max_slew -violators -digits 1
  exit 0
}
report_checks -path_delay [setting TRACE_DELAY] -to $pins -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 1
exit 0
