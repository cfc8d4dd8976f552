# Setup and hold at the SRAMs' own checks, flat (sta)
#
# An analysis for the run records, not a check. The block is loaded as flat timing
# loads it (signoff/scripts/flat_timing.tcl, the same settings), and every timing check
# at an input pin of the six fakeram_256x64 instances is listed with its slack, for
# setup (max) and hold (min), with the worst path of each in full, so that the library
# setup and hold times show with their derate. SDC may name another constraints file,
# so that one layout can be timed with and without a derate. Run by
# make -f Makefile -f runs/analysis/analysis.mk sram-checks.
set load_only 1
source [file join [file dirname [info script]] .. .. signoff scripts flat_timing.tcl]
if {$failures} {
  puts "sram_checks: the design did not load cleanly"
  exit 1
}
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != 6} {
  puts "sram_checks: [llength $macros] fakeram_256x64 instances, not 6"
  exit 1
}
set pins {}
foreach macro $macros {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
}
puts "sram_checks: [llength $pins] SRAM input pins, SDC [setting SDC], corner [setting CORNER]"
foreach delay {max min} {
  report_checks -path_delay $delay -to $pins -format full_clock_expanded -digits 1
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $pins -format end -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    puts "sram_checks: no $delay endpoint parsed from:"
    puts [join [lrange [split $text "\n"] 0 15] "\n"]
    exit 1
  }
  set slacks [lsort -real $slacks]
  set under5 0
  set under0 0
  foreach slack $slacks {
    if {$slack < 5.0} {
      incr under5
    }
    if {$slack < 0.0} {
      incr under0
    }
  }
  puts [format "sram_checks: %s endpoints %d, worst %.1f ps, under 5 ps %d, under 0 ps %d" \
    $delay [llength $slacks] [lindex $slacks 0] $under5 $under0]
}
exit 0
