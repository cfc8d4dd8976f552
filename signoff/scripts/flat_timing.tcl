# Flat timing of a level on its final netlists and extracted parasitics, one mode and corner a session

set started [clock seconds]
set failures 0

proc report {verdict item text} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-4s %-12s %s" $verdict $item $text]
}

proc check {condition item text} {
  report [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $item $text
}

# The tool's own output of a command, caught so that its warnings can be judged.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error $result
  }
  return $text
}

# ", label: first few" for a list that is not empty
proc listed {label items} {
  if {![llength $items]} {
    return ""
  }
  set more [expr {[llength $items] > 5 ? " ..." : ""}]
  return ", $label: [join [lrange $items 0 4] {; }]$more"
}

proc readable {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL read         $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting LEVEL]
set corner [setting CORNER]
set mode [setting SIGNOFF_MODE]
set sdc [setting SDC]
set tile_netlist [setting TILE_NETLIST]
set tile_spef [setting TILE_SPEF]
# The typical corner and the flow's mode ("flow": the constraints read with no mode, as
# the flow reads them, scan_en and test_mode free) serve the top's timing views
# (flow/scripts/views_flat.tcl), which are written from this loading.
if {$level ni {fec_tile fec_top} || $corner ni {slow fast typ} || $mode ni {func shift flow}} {
  puts "FAIL read         LEVEL, CORNER or SIGNOFF_MODE is not one of fec_tile fec_top, slow fast typ, func shift flow"
  exit 1
}
puts "$level $mode $corner"

# inputs
# The kit's NLDM views of the three flavours at the corner, as the platform lists them.
# The SRAM has one view, which stands in at every corner.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF typ TT} $corner]
set libraries {}
foreach flavour {L R SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name $kit/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_${stamp}.lib
    lappend libraries [expr {[file exists $name.gz] ? "$name.gz" : $name}]
  }
}
set sram_cell fakeram_256x64
lappend libraries $kit/$sram_cell.lib

set netlists [list $tile_netlist]
if {$level eq "fec_top"} {
  set top_netlist [setting TOP_NETLIST]
  lappend netlists $top_netlist
}
set missing {}
foreach name [concat $libraries $netlists [list $sdc]] {
  if {![file readable $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL read         missing [join $missing {, }]"
  exit 1
}
report PASS read "[llength $libraries] libraries, [join $netlists {, }], $sdc"

suppress_msg 1212
foreach name $libraries {
  read_liberty $name
}

# link
# The tile is linked from its netlist, so that its cells and wires are timed in place.
# Its Liberty view is never read here, which would stand in for the module.
foreach name $netlists {
  read_verilog $name
}
set text [capture {link_design $level}]
set unlinked 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  if {[[$leaves next] liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
$leaves finish
check {![llength [warnings $text]] && $unlinked == 0} link \
  "$level, [llength [get_cells -hierarchical *]] instances, $unlinked without a Liberty cell[listed warnings [warnings $text]]"

set copies {}
if {$level eq "fec_top"} {
  set found {}
  foreach inst [get_cells * -filter "ref_name == fec_tile"] {
    if {[get_property $inst is_hierarchical]} {
      lappend found [get_full_name $inst]
    }
  }
  set named [setting TILE_COPIES]
  set absent {}
  foreach name $named {
    if {$name in $found} {
      lappend copies $name
    } else {
      lappend absent $name
    }
  }
  set unread {}
  foreach name $found {
    if {$name ni $named} {
      lappend unread $name
    }
  }
  check {[llength $copies] && ![llength $unread] && ![llength $absent]} copies \
    "[llength $copies] fec_tile modules take the tile's parasitics[listed {not listed} $unread][listed {not in the netlist} $absent]"
}

# parasitics
# The top's parasitics come first, because a tile's port nets join the network of the
# top net outside them, which a later read of the top would replace.
set spefs {}
if {$level eq "fec_top"} {
  lappend spefs {} [setting TOP_SPEF]
  foreach copy $copies {
    lappend spefs $copy $tile_spef
  }
} else {
  lappend spefs {} $tile_spef
}
# A tile output that the top leaves open has no net outside to join, which the reader
# reports, and nothing outside to time.
set spef_warnings {}
set spef_missing {}
set open_outputs 0
foreach {path name} $spefs {
  if {![file readable $name]} {
    lappend spef_missing $name
    continue
  }
  if {$path eq ""} {
    set text [capture {read_spef $name}]
  } else {
    set text [capture {read_spef -path $path $name}]
  }
  foreach line [warnings $text] {
    if {$path ne "" && [regexp {^Warning 1655: .*, (\S+) not connected to net } $line -> port]} {
      set pin [sta::find_pin $path/$port]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        incr open_outputs
        continue
      }
    }
    lappend spef_warnings $line
  }
}
check {![llength $spef_missing] && ![llength $spef_warnings]} spef \
  "[expr {[llength $spefs] / 2 - [llength $spef_missing]}] of [expr {[llength $spefs] / 2}] read, $open_outputs notes on open tile outputs[listed missing $spef_missing][listed warnings $spef_warnings]"

# A driver whose net reaches no cell (the tree's dummy loads, spare tie cells and
# unused SRAM outputs) has nothing to time.
proc loaded {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

set text [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set bare {}
set partial {}
set unparsed {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section bare
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ {1,2}(\S+)$} $line -> name] && [sta::find_pin $name] ne "NULL"} {
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {[loaded [sta::find_pin $name]]} {
      lappend bare $name
    }
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
check {$section eq "partial" && ![llength $bare] && ![llength $partial] && ![llength $unparsed]} parasitics \
  "[llength $bare] drivers without parasitics, [llength $partial] drivers and loads partly without[listed without $bare][listed {partly without} $partial][listed unread $unparsed]"

# constraints
# The port delays count from the mean clock arrival at the registers, which sign-off
# measures with the tiles and SRAMs as macros and so leaves them out. The tiles'
# registers and the SRAM clock pins are hidden from the SDC while it is read, to keep
# the top's port delays where sign-off puts them.
set ::clock_tree_built 1
if {$level eq "fec_top"} {
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set registers [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
      return $registers
    }
    set top [sta::top_instance]
    set own {}
    foreach pin $registers {
      set inst [$pin instance]
      if {[$inst parent] eq $top && [[$inst cell] name] ne $::sram_cell} {
        lappend own $pin
      }
    }
    return $own
  }
}
if {$mode eq "flow"} {
  unset ::env(SIGNOFF_MODE)
}
set status [catch {capture {read_sdc $sdc}} text]
if {$mode eq "flow"} {
  set ::env(SIGNOFF_MODE) flow
}
if {$level eq "fec_top"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
}
if {$status} {
  error $text
}
set_propagated_clock [all_clocks]

# In shift mode the SDC holds test_mode at 1, and OpenSTA then drops the clock gates'
# clock arc, which leaves every gated register without a rising clock. test_mode is
# left free here instead, so both of its values are timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set references {}
if {[array exists ::clock_arrival::chosen]} {
  set references [lsort [array names ::clock_arrival::chosen]]
}
check {![llength [warnings $text]]} sdc "$sdc, mode $mode[listed {port delays from} $references][listed warnings [warnings $text]]"

if {[info exists load_only]} {
  return
}

# timing
# An endpoint that is timed for setup but has its hold check waived by the SDC (the
# reset synchronizers' first stage) is listed as unconstrained, and is not.
set text [capture {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
set unconstrained {}
set setup_only {}
set other {}
set section ""
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
    set section unconstrained
  } elseif {[string match Warning* $line]} {
    set section ""
    lappend other $line
  } elseif {$section eq "unconstrained" && [sta::find_pin $name] ne "NULL"} {
    if {[readable [get_property [sta::find_pin $name] slack_max]]} {
      lappend setup_only $name
    } else {
      lappend unconstrained $name
    }
  } else {
    lappend other $line
  }
}
check {![llength $unconstrained] && ![llength $other]} endpoints \
  "[sta::endpoint_count] endpoints, [llength $setup_only] timed for setup only, [llength $unconstrained] unconstrained[listed {setup only} $setup_only][listed unconstrained $unconstrained][listed check_setup $other]"

foreach {side item} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![readable $worst]} {
    report FAIL $item "no timed path"
    continue
  }
  check {$worst >= 0} $item [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total [sta::endpoint_violation_count $side]]
}

report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1

puts "runtime [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0}]
