# fec_top ECO round on a routed layout: slew and setup repair at SS, then routing of
# the changed nets

# A few pass-through bus paths missed setup and slew on the extracted layout, on
# repeaters that placement sized for its estimates, and the scan ports had no port
# buffer. The repair buffers and upsizes with the extracted parasitics, the other
# cells stay where they are, and only the nets whose pins changed or moved are
# routed again.
#
# The stage runs this script once for each round (flow/flow.mk, TOP_ECO_ROUNDS), each
# round from the layout and extraction of the one before. A net that a round creates
# has no parasitics in that round, so its slew is judged on a bare pin: the first
# round's port buffers stood at the pins, far from their drivers, and six pins came
# out over the slew limit after routing (runs/16). The next round sees those nets
# whole. Five rounds took the top to no pin over the limit (runs/18).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
# one extraction serves every corner loaded (the kit has one set of RC rules)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
# The constraints are read after the extraction, as flat timing and sign-off read them:
# their port delays take as reference the register nearest the clock's mean arrival,
# chosen when they are read, and read before the extraction that choice was made on a
# timing without wires. On run 30's first round layout the session so took a register
# 5.4 ps later than flat timing's and read bus_out[559] at -4.5 ps where flat timing
# reads -9.9; read after the extraction, -10.1 ps (runs/30).
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]

proc slack_line {} {
  return [format "setup %.1f ps, tns %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
utl::info FLW 940 "$::env(ECO_NAME) before: [slack_line]"

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# scan port buffers
# The stitch puts the scan_en gate straight onto each scan_out port and joins the
# ring chain's first flop to scan_in[16], after the flow has buffered the ports.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set pin_box [$bterm getBBox]
  set location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu) - 1.0}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
    -buffer_name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  utl::info FLW 942 "eco: port buffer on [$bterm getName]"
}

# Slew first, since the bus nets' long routes left D pins at up to 710 ps.
report_check_types -max_slew -max_capacitance -violators
# ECO_SLEW_MARGIN (percent) keeps the repaired nets under the limit after they are
# routed again.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# pins that repair_design leaves over the limit
# repair_design judges a net on its own wire estimate, and in the second round it left
# wire2641/A at 337 ps on the extracted parasitics (runs/17): a bus bit whose repeaters
# stand in the channels either side of north tile 2, 139 um apart, routed on M2 to M4
# along the north edge of the centre band. A larger driver and a smaller load bring it
# only to 288 ps on the flow's extraction, so a pin that the extraction still reads over
# the limit gets a buffer that drives that pin alone, halfway from its driver or, where
# that point is on a block, at the nearest free point straight above, below or beside
# it (the channels between the tiles and the centre band have rows for repeaters).
# ECO_SPLIT_MARGIN (percent): the pins are read against a limit that much below
# ECO_SLEW_LIMIT (the library's 320 ps), since the routing of the changed nets can add
# to a pin that the round leaves just under the limit: the third round left
# scan_out_12_buffer30822/A at 320.5 ps (runs/18). The design limit is raised out of
# the way after the reading, and the library's limits stand.
proc slew_violators {} {
  set margin $::env(ECO_SPLIT_MARGIN)
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (100.0 - $margin) / 100.0}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set_max_transition 1e6 [current_design]
  # The design limit reaches pins that have no limit of their own, the ports and the
  # blocks' pins, whose limits sign-off reads from their own views; those are left out.
  set pins {}
  set block [ord::get_db_block]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} continue
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 947 "$::env(ECO_NAME): slew report line not understood: $line"
    }
  }
  return $pins
}
# block outlines widened by ECO_BLOCK_CLEAR_UM, and the core
set clear [expr {round($::env(ECO_BLOCK_CLEAR_UM) * $dbu)}]
set block_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend block_boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
    [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}
set core [$block getCoreArea]
proc free_at {x y} {
  global core block_boxes
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
proc free_point {x y step reach} {
  for {set d 0} {$d <= $reach} {incr d $step} {
    foreach {dx dy} [list 0 [expr {-$d}] 0 $d [expr {-$d}] 0 $d 0] {
      if {[free_at [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set split 0
foreach pin_name [slew_violators] {
  set iterm [$block findITerm $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    utl::warn FLW 948 "$::env(ECO_NAME): $pin_name over the slew limit is on no net; left as it is"
    continue
  }
  if {[$iterm isOutputSignal]} {
    utl::info FLW 954 "$::env(ECO_NAME): $pin_name is a driver's output; its load is repair_design's"
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    utl::warn FLW 953 "$::env(ECO_NAME): $pin_name over the slew limit is on a clock net; left to the tree"
    continue
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    utl::warn FLW 949 "$::env(ECO_NAME): the net on $pin_name has no cell driver; left as it is"
    continue
  }
  set load_box [[$iterm getInst] getBBox]
  set drive_box [[$driver getInst] getBBox]
  set xm [expr {([$drive_box xMin] + [$drive_box xMax] + [$load_box xMin] + [$load_box xMax]) / 4}]
  set ym [expr {([$drive_box yMin] + [$drive_box yMax] + [$load_box yMin] + [$load_box yMax]) / 4}]
  set point [free_point $xm $ym $row_step [expr {round(40 * $dbu)}]]
  if {$point eq {}} {
    utl::warn FLW 952 "$::env(ECO_NAME): no free point within 40 um of the middle of the net on $pin_name; left as it is"
    continue
  }
  lassign $point x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  # this OpenROAD crashes in insert_buffer on a load pin without a name for the buffer
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [get_pins $pin_name] -location [list $x $y] \
    -buffer_name "$::env(ECO_NAME)_split$split" -net_name "$::env(ECO_NAME)_split${split}_net"
  # the buffer's name gets a number appended
  set buffer NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [[$other getInst] getName]
    }
  }
  utl::info FLW 950 [format "%s: buffer %s for %s from %s at (%.2f, %.2f) um, %.1f um from the middle" \
    $::env(ECO_NAME) $buffer $pin_name [[$driver getInst] getName] $x $y \
    [expr {(abs($x * $dbu - $xm) + abs($y * $dbu - $ym)) / double($dbu)}]]
  incr split
}
utl::info FLW 951 "$::env(ECO_NAME): $split pins over the slew limit less $::env(ECO_SPLIT_MARGIN)% after repair_design given a buffer each"

# ECO_SETUP_MARGIN (ps): the changed nets' routing took 3.7 ps of the second round's
# 5.5 ps (runs/17), and flat timing then missed bus_out[344] by under 0.05 ps. The
# single-pass flow's last round read +10.7 ps here and +2.8 ps at sign-off (runs 27
# and 28), so its rounds repair to 18 ps, for 10 ps at sign-off (flow/flow.mk).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
# Hold repair where the round asks for it (ECO_HOLD_MARGIN in ps, with the corners
# that the round loads), after the slew and setup repair have changed the paths.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -skip_gate_cloning -verbose
}

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 943 "$::env(ECO_NAME) after repair: [slack_line]"
detailed_placement -max_displacement $::env(FEC_MAX_DISPLACEMENT)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_count [dict size $touched]

# wires of the nets on cells beside a new, resized or moved cell
# A new neighbour changes the access points of a cell's pins, and the router then
# stopped on an untouched register's D pin (DRT-1231) in the second round. Nets on
# cells within ECO_NEIGHBOUR_UM across and one row above or below are routed again
# too; clock nets keep their wires.
set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
}
set neighbours {}
if {$reach > 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $row_height}]
    set y1 [expr {[$box yMax] + $row_height}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach other [dict get $bins "$bx,$by"] {
          if {[$other isBlock]} continue
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
# A long net keeps its wires too (ECO_NEIGHBOUR_NET_UM, the larger side of the box of
# its pins): in the fourth round's first try a 141 um net over a south tile, routed
# again only as a neighbour, came back at 375 ps against the 320 ps slew limit, and a
# 238 um scan_out net at 344 ps, where the round before had left both under it
# (runs/18). A pin of a kept net that the router cannot reach stops the round on
# DRT-1231, and the retry below routes that net again.
proc pin_box_side {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 eq {}} {
    return 0
  }
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}
set long_reach [expr {round($::env(ECO_NEIGHBOUR_NET_UM) * $dbu)}]
set clock_kept 0
set long_kept 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_kept
      continue
    }
    if {[pin_box_side $net] > $long_reach} {
      incr long_kept
      continue
    }
    dict set touched [$net getName] $net
  }
}
utl::info FLW 944 "$::env(ECO_NAME): [dict size $neighbours] cells beside the changed ones add [expr {[dict size $touched] - $changed_count}] nets ($clock_kept clock nets and $long_kept nets longer than $::env(ECO_NEIGHBOUR_NET_UM) um kept)"

# wires of the nets on pins where an earlier try of this round stopped
# The router can stop on a pin of an untouched net that it rips up near a changed one
# (DRT-1231, "does not have access point"): the second round did, twice at the same
# register's D pin. Routing the session again after the error left 181 markers that
# no pass removed, so the stage runs the round again with that pin's net among the
# removed wires (flow/flow.mk lists the pins in ECO_RETRY_PINS, a file a line each).
set retry_pins {}
if {[info exists ::env(ECO_RETRY_PINS)] && [file exists $::env(ECO_RETRY_PINS)]} {
  set channel [open $::env(ECO_RETRY_PINS)]
  set retry_pins [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach pin_name $retry_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 946 "$::env(ECO_NAME): retry pin $pin_name is not in the block"
  }
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  utl::info FLW 945 "$::env(ECO_NAME): the net on $pin_name is routed again"
}

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 941 "$::env(ECO_NAME): [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -resistance_aware

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir $::env(ECO_TARGET_DIR)
write_db $::env(ECO_TARGET_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.sdc $::env(ECO_TARGET_DIR)/6_1_fill.sdc
