# Stand-alone SDC of one mode from a level's constraints, in plain tclsh

# The constraints are evaluated with every SDC command replaced by a stub that writes
# itself out with its arguments resolved. Object queries stay as written, and
# at_mean_arrival returns the reference pin that a session on the layout recorded.

set script flow/scripts/handoff_sdc.tcl
set usage "usage: tclsh $script -constraints FILE -mode MODE -arrival FILE -layout ODB -parasitics SPEF -output FILE"

proc fail {text} {
  puts stderr "handoff_sdc: $text"
  exit 1
}

if {[llength $argv] % 2} {
  fail $usage
}
array set option $argv
foreach name {-constraints -mode -arrival -layout -parasitics -output} {
  if {![info exists option($name)]} {
    fail $usage
  }
}
foreach name {-constraints -arrival} {
  if {![file readable $option($name)] || [file size $option($name)] == 0} {
    fail "missing or empty input $option($name)"
  }
}

namespace eval ::arrival {}
namespace eval ::arrival [list source $option(-arrival)]

# commands
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network set_input_delay
  set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout set_max_transition
  set_min_delay set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate
}
set query_commands {
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
  get_nets get_pins get_ports
}

set ::objects {}
set ::records {}
set ::replaying 0
set ::replayed {}

proc word {value} {
  if {[dict exists $::objects $value]} {
    return $value
  }
  return [list $value]
}

proc command_text {name words} {
  set text $name
  foreach value $words {
    append text " " [word $value]
  }
  return $text
}

proc query {name args} {
  set text "\[[command_text $name $args]\]"
  dict set ::objects $text 1
  return $text
}

proc caller {} {
  set frame [info frame -3]
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::constraints_path} {
    fail "a command outside the body of $::option(-constraints) ($frame)"
  }
  return [dict get $frame line]
}

# Each command keeps its line in the constraints and the values of the variables
# that line reads.
proc record {kind text} {
  if {$::replaying} {
    lappend ::replayed $text
    return
  }
  set line [caller]
  set values {}
  foreach {match name} [regexp -all -inline {\$(?:::)?([A-Za-z_][A-Za-z0-9_]*)} [lindex $::lines $line]] {
    if {[info exists ::$name]} {
      dict set values $name [set ::$name]
    }
  }
  lappend ::records [dict create kind $kind line $line text $text values $values]
}

proc command {name args} {
  record command [command_text $name $args]
  return ""
}

foreach name $sdc_commands {
  interp alias {} $name {} command $name
}
foreach name $query_commands {
  interp alias {} $name {} query $name
}

# signoff helpers
# Reading /opt/signoff/sdc.tcl propagates every clock once the tree is built, and
# the budgets count from a register's clock pin, so the SDC propagates them itself.
rename source tcl_source
proc source {file} {
  if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} {
    fail "$::option(-constraints) sources $file, and the delivered SDC must stand alone"
  }
  record propagate "set_propagated_clock \[all_clocks\]"
}

proc at_mean_arrival {clock} {
  if {![info exists ::arrival::reference($clock)]} {
    fail "$::option(-arrival) has no reference pin for $clock"
  }
  record arrival $clock
  return [list -clock $clock -reference_pin [query get_pins $::arrival::reference($clock)]]
}

proc mean_clock_arrival {clock {corner ""}} {
  if {![info exists ::arrival::mean($clock,$corner)]} {
    fail "mean_clock_arrival $clock $corner: a stand-alone SDC needs one of the corners $::arrival::corners"
  }
  return $::arrival::mean($clock,$corner)
}

# evaluation
set constraints_path [file normalize $option(-constraints)]
set handle [open $constraints_path]
set ::lines [concat [list ""] [split [read $handle] \n]]
close $handle

array unset ::env
set ::env(SIGNOFF_MODE) $option(-mode)
if {[catch {tcl_source $constraints_path} message]} {
  fail "$option(-constraints) in mode $option(-mode): $message"
}
if {![llength $::records]} {
  fail "$option(-constraints) gave no constraints in mode $option(-mode)"
}

# comments
# A comment block is kept when the lines below it, up to a blank line, a comment or
# the end of their block, hold a command that was written out. A sentence above a
# variable is kept when a command read the value that the variable got there.
proc is_comment {line} {
  return [string match #* [string trim [lindex $::lines $line]]]
}

proc is_blank {line} {
  return [expr {[string trim [lindex $::lines $line]] eq ""}]
}

proc command_end {line} {
  set text [lindex $::lines $line]
  while {![info complete "$text\n"] && $line + 1 < [llength $::lines]} {
    incr line
    append text \n [lindex $::lines $line]
  }
  return $line
}

set written_lines {}
foreach entry $::records {
  dict set written_lines [dict get $entry line] 1
}

set blocks {}
set last [expr {[llength $::lines] - 1}]
for {set line 1} {$line <= $last} {incr line} {
  if {![is_comment $line]} continue
  set first $line
  while {$line < $last && [is_comment [expr {$line + 1}]]} {
    incr line
  }
  set body {}
  set next [expr {$line + 1}]
  while {$next <= $last && ![is_blank $next] && ![is_comment $next] \
      && ![string match "\}*" [string trim [lindex $::lines $next]]]} {
    set end [command_end $next]
    for {set inner $next} {$inner <= $end} {incr inner} {
      lappend body $inner
    }
    set next [expr {$end + 1}]
  }

  set keep [expr {$first == 1 && ![llength $body]}]
  foreach inner $body {
    if {[dict exists $written_lines $inner]} {
      set keep 1
    }
  }
  set text [string trim [lindex $::lines $line]]
  if {!$keep && [string index $text end] eq "." && [string index [lindex $::lines $first] 0] eq "#"} {
    foreach inner $body {
      if {![regexp {^set\s+(\w+)\s+(\S+)\s*$} [lindex $::lines $inner] -> name value]} continue
      foreach entry $::records {
        if {[dict exists $entry values $name] && [dict get $entry values $name] eq $value} {
          set keep 1
        }
      }
    }
  }
  if {$keep} {
    lappend blocks [list $first $line]
  }
}

# output
proc note_lines {clock} {
  set lines [list \
    "Port budgets on $clock count from the clock pin of the register nearest the mean" \
    "arrival of the $clock tree at the corners below:" \
    "  $::arrival::reference($clock)" \
    "" \
    [format "%-8s %10s %10s" corner "mean (ps)" "pin (ps)"]]
  foreach corner $::arrival::corners {
    lappend lines [format "%-8s %10.1f %10.1f" $corner $::arrival::mean($clock,$corner) $::arrival::arrival($clock,$corner)]
  }
  return $lines
}

set items {}
set sequence 0
foreach entry $::records {
  lappend items [list [dict get $entry line] [incr sequence] record $entry]
}
foreach block $blocks {
  lappend items [list [lindex $block 0] [incr sequence] comment $block]
}
set items [lsort -integer -index 1 $items]
set items [lsort -integer -index 0 $items]

set text {}
lappend text "# Generated by $script from $option(-constraints), mode $option(-mode)." \
  "# The reference pins and clock arrival are those of the final layout and its" \
  "# parasitics at the corners [join $::arrival::corners {, }]:" \
  "#   $option(-layout)" \
  "#   $option(-parasitics)" \
  ""
set previous 0
foreach item $items {
  lassign $item line sequence kind data
  set gap 0
  for {set between [expr {$previous + 1}]} {$between < $line} {incr between} {
    if {[is_blank $between]} {
      set gap 1
    }
  }
  if {$kind eq "comment"} {
    lassign $data first end
    if {$gap && $previous} {
      lappend text ""
    }
    for {set inner $first} {$inner <= $end} {incr inner} {
      lappend text [string trim [lindex $::lines $inner]]
    }
    set previous $end
    continue
  }
  switch [dict get $data kind] {
    command {
      if {$gap && $previous} {
        lappend text ""
      }
      lappend text [dict get $data text]
    }
    propagate {
      lappend text "" \
        "# The clock trees are built and every port budget counts from a register clock" \
        "# pin, so the clocks are propagated." \
        [dict get $data text]
    }
    arrival {
      lappend text ""
      foreach note [note_lines [dict get $data text]] {
        lappend text [string trimright "# $note"]
      }
    }
  }
  set previous $line
}
set output [join $text \n]\n

# The file must stand alone: evaluated with only the SDC commands defined, it must give
# the same commands.
set child [interp create -safe]
foreach name [$child eval {info commands}] {
  $child hide $name
}
foreach name $sdc_commands {
  $child alias $name command $name
}
foreach name $query_commands {
  $child alias $name query $name
}
set ::replaying 1
if {[catch {$child invokehidden eval $output} message]} {
  fail "the written SDC does not stand alone: $message"
}
interp delete $child
set expected {}
foreach entry $::records {
  if {[dict get $entry kind] in {command propagate}} {
    lappend expected [dict get $entry text]
  }
}
if {$::replayed ne $expected} {
  fail "the written SDC reads back as [llength $::replayed] commands, not the [llength $expected] evaluated"
}
foreach pattern {{\$} {::env} {^\s*(source|set|if)\s}} {
  foreach line [split $output \n] {
    if {![string match #* $line] && [regexp $pattern [regsub -all {\{[^\{\}]*\}} $line {}]]} {
      fail "the written SDC keeps '$line'"
    }
  }
}

set handle [open $option(-output) w]
puts -nonewline $handle $output
close $handle
puts "handoff_sdc: $option(-output), [llength $expected] commands, mode $option(-mode), from $option(-constraints)"
