# Timing view of the top written flat, one corner a session (sta)
#
# The top's view was first written in a flow session that times the tiles through their
# own timing views, whose arcs are fixed figures at one input slew. Read back against
# flat timing of the routed block (signoff/scripts/readback.mk), that view was up to
# 25.3 ps optimistic on scan_en at SS on run 24's layout (runs/24): the path crosses a
# tile's scan_en tree, which the tile's view times at a sharp input slew where the top
# drives it at 121 ps. Here the block is loaded as flat timing loads it
# (signoff/scripts/flat_timing.tcl: the top's and the tiles' netlists and extracted
# parasitics, the kit's views at the corner), with the flow's constraints (no mode,
# scan_en and test_mode free) and without the driving cell, and the model is written
# from that. The abstract is written by the flow session (flow/scripts/views.tcl).
#
# Settings: LEVEL=fec_top, CORNER (slow, typ or fast), SIGNOFF_MODE=flow, SDC, the
# netlists and parasitics as flat timing takes them, and VIEW_LIB, the file to write.
set ::env(FEC_VIEWS) 1
set load_only 1
source [file join [file dirname [info script]] .. .. signoff scripts flat_timing.tcl]
if {$failures} {
  puts "views_flat: the design did not load cleanly"
  exit 1
}
set lib_file [setting VIEW_LIB]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
file delete -force $lib_file
write_timing_model $lib_file
if {![file exists $lib_file]} {
  puts "views_flat: write_timing_model wrote no $lib_file"
  exit 1
}

# This OpenSTA writes a clock's max_clock_tree_path without the tree inside a hardened
# block when that block is the latest sink, which puts it below the min at the top.
# Both paths are written again from the latency report with internal latency, derates
# off as in the model; a path that already agrees within 0.01 ps is left as written.
unset_timing_derate
set file [open $lib_file]
set lib [read $file]
close $file
set rewritten 0
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  sta::redirect_string_begin
  report_clock_latency -clock [get_name $clock] -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  foreach transition {rise fall} {
    set pattern [format {%s -> %s\n.*?\n\s*(\S+)\s+(\S+) latency\n} $transition $transition]
    if {![regexp $pattern $text -> min max]} {
      puts "views_flat: no $transition latency for [get_name $clock] in the latency report"
      exit 1
    }
    foreach side {min max} {
      set pattern [format {(pin\("%s"\) \{.*?timing_sense : positive_unate;\s+timing_type : %s_clock_tree_path;.*?cell_%s\(scalar\) \{\s+values\(")([^"]+)(")} \
        $port $side $transition]
      if {![regexp -indices $pattern $lib -> head value tail]} {
        puts "views_flat: no $side clock tree path of $port in $lib_file"
        exit 1
      }
      set written [string range $lib {*}$value]
      set measured [set $side]
      if {abs($written - $measured) > 0.01} {
        puts "views_flat: $port ${side}_clock_tree_path $transition $written -> $measured"
        set lib [string replace $lib {*}$value [format %.5f $measured]]
        incr rewritten
      }
    }
  }
}
if {$rewritten} {
  set file [open $lib_file w]
  puts -nonewline $file $lib
  close $file
}
puts "views_flat: $lib_file written, $rewritten clock tree paths rewritten, [expr {[clock seconds] - $started}] s"
exit 0
