# Read-back of a block's abstract and its Liberty view at one corner, in a wrapper of its own

set started [clock seconds]
set failures 0
set mismatches 0

proc report {verdict item text} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-4s %-12s %s" $verdict $item $text]
}

proc check {condition item text} {
  report [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $item $text
}

proc mismatch {view name text} {
  incr ::mismatches
  puts [format "mismatch %-13s %-20s %s" $view $name $text]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL read         $name is not set"
    exit 1
  }
  return $::env($name)
}

# ", label: first few" for a list that is not empty
proc listed {label items} {
  if {![llength $items]} {
    return ""
  }
  set more [expr {[llength $items] > 5 ? " ..." : ""}]
  return ", $label: [join [lrange $items 0 4] {; }]$more"
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:\[?WARNING|\[?ERROR|Warning|Error).*$} $text]
}

proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error "$text$result"
  }
  return $text
}

set block [setting BLOCK]
set corner [setting CORNER]
set block_lef [setting BLOCK_LEF]
set block_lib [setting BLOCK_LIB]
set rtl_ports [setting RTL_PORTS]
set wrapper [setting WRAPPER]
puts "$block $corner"

# inputs
# Only the kit's own LEFs stand beside the block's abstract, which must need no other
# macro (the tile's and the SRAM's stay out).
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $block_lef
set missing {}
foreach name [concat $lefs [list $block_lib $rtl_ports $wrapper]] {
  if {![file readable $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL read         missing [join $missing {, }]"
  puts "runtime [expr {[clock seconds] - $started}] s"
  exit 1
}

set text ""
foreach name $lefs {
  append text [capture {read_lef $name}]
}
append text [capture {read_liberty $block_lib}]
check {![llength [warnings $text]]} read \
  "$block_lef and $block_lib, beside the kit's tech and cell LEFs[listed warnings [warnings $text]]"

# RTL ports, one entry a bit
set bits {}
set ports {}
set port_names {}
set channel [open $rtl_ports]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name direction msb lsb
  lappend ports $name $direction $msb $lsb
  dict set port_names $name 1
  if {$msb eq ""} {
    dict set bits $name $direction
  } else {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
      dict set bits "$name\[$index\]" $direction
    }
  }
}
close $channel

# wrapper
set status [catch {capture {
  read_verilog $wrapper
  link_design ${block}_wrapper
}} text]
set db_inst [expr {$status ? "NULL" : [[ord::get_db_block] findInst u_block]}]
set master [expr {$db_inst eq "NULL" ? "NULL" : [$db_inst getMaster]}]
set sta_inst [expr {$status ? "NULL" : [sta::find_instance u_block]}]
set lib_cell [expr {$sta_inst eq "NULL" ? "NULL" : [$sta_inst liberty_cell]}]
set open {}
if {$sta_inst ne "NULL"} {
  dict for {bit direction} $bits {
    set pin [sta::find_pin u_block/$bit]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      lappend open $bit
    }
  }
}
set lef_text [expr {$master eq "NULL" ? "no LEF macro" : "LEF macro [$master getName] (CLASS [$master getType], from [[$master getLib] getName])"}]
set lib_text [expr {$lib_cell eq "NULL" ? "no Liberty cell" : "Liberty cell [$lib_cell name] (library [[$lib_cell liberty_library] name])"}]
check {!$status && ![llength [warnings $text]] && $master ne "NULL" && [$master getName] eq $block
  && [$master getType] eq "BLOCK" && $lib_cell ne "NULL" && [$lib_cell name] eq $block && ![llength $open]} link \
  "${block}_wrapper, u_block resolves to $lef_text and $lib_text, [llength $open] of [dict size $bits] port bits left open[listed open $open][listed warnings [warnings $text]]"

# ports against the LEF
set lef_master [[ord::get_db] findMaster $block]
set supplies {}
set lef_pins {}
if {$lef_master ne "NULL"} {
  foreach mterm [$lef_master getMTerms] {
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [llength [$mterm getMPins]]]
  }
}
set found 0
dict for {bit direction} $bits {
  if {![dict exists $lef_pins $bit]} {
    mismatch lef $bit "missing, the RTL has an $direction"
    continue
  }
  lassign [dict get $lef_pins $bit] io use shapes
  incr found
  if {[string tolower $io] ne $direction} {
    mismatch lef $bit "DIRECTION $io, the RTL has an $direction"
  }
  if {!$shapes} {
    mismatch lef $bit "has no PORT shape"
  }
}
dict for {name pin} $lef_pins {
  if {[dict exists $bits $name]} {
    continue
  }
  if {[lindex $pin 1] in {POWER GROUND}} {
    lappend supplies $name
  } else {
    mismatch lef $name "not in the RTL"
  }
}
set lef_summary "LEF $found of [dict size $bits] bits and supplies [join [lsort $supplies] {, }]"

# ports against the Liberty
# A bus bit without a pin group of its own is still a port to the reader, which gives
# it the bus's direction and no arc, so the groups are read from the file as well.
proc pin_groups {file cell} {
  set groups {}
  set channel [open $file]
  set depth 0
  set inside -1
  while {[gets $channel line] >= 0} {
    if {$inside < 0 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] && $name eq $cell} {
      set inside $depth
    } elseif {$inside >= 0 && [regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)} $line -> name]} {
      if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
        set step [expr {$first >= $last ? -1 : 1}]
        for {set index $first} {$index != $last + $step} {incr index $step} {
          dict set groups "$bus\[$index\]" 1
        }
      } else {
        dict set groups $name 1
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$inside >= 0 && $depth <= $inside} {
      set inside -1
    }
  }
  close $channel
  return $groups
}

set view "liberty-$corner"
set cell [sta::find_liberty_cell $block]
set lib_ports {}
if {$cell ne "NULL"} {
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    dict set lib_ports [$port name] $port
  }
  $iterator finish
}
set groups [pin_groups $block_lib $block]
set lib_bits 0
foreach {name direction msb lsb} $ports {
  if {![dict exists $lib_ports $name]} {
    mismatch $view $name "missing, the RTL has an $direction[expr {$msb eq "" ? "" : " \[$msb:$lsb\]"}]"
    continue
  }
  set port [dict get $lib_ports $name]
  if {$msb eq ""} {
    if {[$port is_bus]} {
      mismatch $view $name "is a bus, the RTL has a one-bit port"
      continue
    }
    set members [list $port]
  } else {
    set members {}
    if {[$port is_bus]} {
      set iterator [$port member_iterator]
      while {[$iterator has_next]} {
        lappend members [$iterator next]
      }
      $iterator finish
    }
    set width [expr {abs($msb - $lsb) + 1}]
    set first [expr {[llength $members] ? [[lindex $members 0] name] : ""}]
    set last [expr {[llength $members] ? [[lindex $members end] name] : ""}]
    if {[llength $members] != $width || $first ne "$name\[$msb\]" || $last ne "$name\[$lsb\]"} {
      mismatch $view $name "[llength $members] bits from $first to $last, the RTL has \[$msb:$lsb\]"
      continue
    }
  }
  foreach member $members {
    set bit [$member name]
    set found_direction [sta::liberty_port_direction $member]
    if {$found_direction ne $direction} {
      mismatch $view $bit "direction $found_direction, the RTL has an $direction"
    } elseif {![dict exists $groups $bit]} {
      mismatch $view $bit "no pin group, so the bus declares the bit without attributes or arcs"
    } else {
      incr lib_bits
    }
  }
}
set lib_supplies {}
dict for {name port} $lib_ports {
  if {[dict exists $port_names $name]} {
    continue
  }
  if {$name in $supplies || [$port is_pwr_gnd]} {
    lappend lib_supplies $name
  } else {
    mismatch $view $name "not in the RTL"
  }
}
check {$mismatches == 0} ports \
  "[dict size $bits] RTL port bits, $lef_summary, Liberty $lib_bits bits and supplies [join [lsort $lib_supplies] {, }], $mismatches mismatches"

# port timing
# Neither this nor the flat session sets derates, which write_timing_model leaves out
# of the model's arcs.
if {[info exists ::env(SLACKS)] && $::env(SLACKS) ne ""} {
  source [file join [file dirname [info script]] readback_slack.tcl]
  set sdc [setting SDC]
  set status [catch {capture {read_sdc $sdc}} text]
  if {$status || [llength [warnings $text]]} {
    report FAIL sdc "$sdc[listed warnings [warnings $text]]"
  } else {
    lassign [write_port_slacks $::env(SLACKS)] count setup hold
    check {$setup > 0} slacks "$count port bits, $setup timed for setup, $hold for hold, in $::env(SLACKS)"
  }
}

puts "runtime [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0}]
