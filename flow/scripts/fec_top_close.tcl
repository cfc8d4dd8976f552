# fec_top closing round: the clock skew step at the tile ports (fec_top_skew.tcl) held
# to the sign-off window of the registers on port paths, a delay for a register that
# the window finds early, clock buffers moved onto the supply straps of the narrow
# row segments between the SRAMs, and a buffer for a slew pin whose net crosses a tile
#
# The top rebuilt from a clean checkout (runs/19) failed sign-off on three items that
# the five usual rounds leave as they are:
# - Port skew: the registers at the top's ports must be clocked within 5% of the period
#   (44.45 ps) of their mean arrival at every corner (the sign-off's bar for this kit,
#   'signoff help timing', clocks). u_back.u_corrector.evaluator_term[38] was 56.1 ps
#   early at SS. The clock skew step delays top registers that capture from the tiles,
#   some of which are port registers, so its delays are held inside the window here,
#   and a port register that is still early gets a delay of its own.
# - IR drop: VSS dropped 2.11% (against 2%) at clkbuf_2_3_0_clk_regs, a BUFx24 of the
#   clock tree in the 6 um row segment between the two SRAMs of codeword buffer bank 1,
#   where one M3 strap at x = 434.38 um joins the rails to the grid: 14.8 mV at the
#   buffer 3 um from the strap, 10.3 mV beside the strap. The signed-off layout's
#   worst point (run 18) was a leaf clock buffer at the end of the same kind of segment
#   beside bank 0. A large clock buffer in a row segment shorter than ECO_IR_SEGMENT_UM
#   is moved to the free slot in its segment (its own row or ECO_IR_ROWS rows either
#   side) nearest the segment's VDD and VSS straps, when that is at least 0.5 um nearer.
# - Slew: wire2556/A at 353 ps against 320, on a net whose middle lies over a tile, so
#   that the usual round's split (a buffer at the nearest free point within 40 um of
#   the middle, straight up, down or sideways) found no place for it: the net runs at
#   y = 9.45 um from a BUFx6f in the channel west of south tile 6 to the channel east of
#   it, 138 um over the tile. Here such a pin gets its buffer at the free point on the
#   straight line from driver to pin nearest the middle, if that lies in the middle third
#   of the line, and otherwise, where only a tile lies between the two ends, its driver
#   (a buffer) is swapped for the size ECO_FAR_DRIVER of the same threshold voltage.
#
# These steps run right after incremental global routing has begun, as the skew step
# does, so that the round's usual slew, setup and hold repair, legalization and
# routing of the changed nets (fec_top_eco.tcl) follow them.

# the window: ECO_PORT_WINDOW_PCT of the clock's period, less ECO_PORT_MARGIN ps
proc close_port_window {} {
  set period [sta::time_sta_ui [[sta::find_clock $::env(ECO_PORT_CLOCK)] period]]
  return [expr {$period * $::env(ECO_PORT_WINDOW_PCT) / 100.0 - $::env(ECO_PORT_MARGIN)}]
}

# clock pin of a register or a block, by name, or "" for a port
proc close_clock_pin {pin} {
  set inst [$pin instance]
  if {[$pin is_top_level_port] || $inst eq "NULL"} {
    return ""
  }
  set pins [$inst pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other is_register_clock] || [get_property $other is_clock]} {
      set found $other
    }
  }
  $pins finish
  if {$found eq ""} {
    return ""
  }
  return [get_full_name $found]
}

# Clock pins of the registers and blocks on paths from the data inputs and to the
# outputs, on ECO_PORT_CLOCK: dict name -> {late arrival at SS, late arrival at FF}, ps.
# Read with the extracted parasitics, before any net changes.
proc close_port_registers {} {
  set clock $::env(ECO_PORT_CLOCK)
  # as in port_skew_step: the late arrival at FF from the early one
  set ::skew_derate_ratio [expr {1.05 / 0.95}]
  set sources {}
  foreach clk [all_clocks] {
    foreach source [get_property $clk sources] {
      lappend sources [get_full_name $source]
    }
  }
  # The scan and test ports are held by case analysis in the function mode, which this
  # session (the flow's constraints, with those ports free) does not set, and a path
  # under a delay bound (a crossing, an asynchronous input) is not a port budget.
  set held [split $::env(ECO_PORT_HELD) ,]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set skip 0
    foreach pattern $held {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $held {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend outputs $port
    }
  }
  set names {}
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_path_delay] || !([$path is_check] || [$path is_latch_check])} continue
    if {[get_property [get_property $path endpoint_clock] full_name] ne $clock} continue
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne "" && $pin ne "NULL"} {
      dict set names [get_full_name $pin] 1
    }
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_path_delay] || ![$path is_output_delay]} continue
    set start [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock eq "" || $start_clock eq "NULL" || [get_property $start_clock full_name] ne $clock} continue
    set pin [close_clock_pin $start]
    if {$pin ne ""} {
      dict set names $pin 1
    }
  }
  set registers {}
  foreach name [dict keys $names] {
    dict set registers $name [skew_arrival [skew_pin $name]]
  }
  if {![dict size $registers]} {
    utl::error FLW 970 "close: no register on a port path of $clock"
  }
  return $registers
}

proc close_mean {registers moves corner} {
  set sum 0.0
  dict for {name arrival} $registers {
    set move [expr {[dict exists $moves $name] ? [lindex [dict get $moves $name] $corner] : 0.0}]
    set sum [expr {$sum + [lindex $arrival $corner] + $move}]
  }
  return [expr {$sum / [dict size $registers]}]
}

proc close_window_line {registers moves label} {
  set window [expr {[close_port_window] + $::env(ECO_PORT_MARGIN)}]
  set text {}
  foreach corner {0 1} name {SS FF} {
    set mean [close_mean $registers $moves $corner]
    set worst 0.0
    set worst_name ""
    set over 0
    dict for {pin arrival} $registers {
      set move [expr {[dict exists $moves $pin] ? [lindex [dict get $moves $pin] $corner] : 0.0}]
      set off [expr {abs([lindex $arrival $corner] + $move - $mean)}]
      if {$off > $window} {
        incr over
      }
      if {$off > $worst} {
        set worst $off
        set worst_name $pin
      }
    }
    lappend text [format "%s mean %.1f ps, %d over %.2f ps, worst %.1f ps (%s)" $name $mean $over $window $worst $worst_name]
  }
  utl::info FLW 971 "close: port registers $label ([dict size $registers]): [join $text {; }]"
}

# The skew step's delays, held so that a port register's predicted arrival stays below
# the window's late edge (from the mean before the round) at both corners.
rename skew_delay close_skew_delay_stock
proc skew_delay {pin_name need_ss need_ff args} {
  if {[dict exists $::close_ports $pin_name]} {
    lassign [dict get $::close_ports $pin_name] arrival_ss arrival_ff
    set room_ss [expr {$::close_mean_ss + [close_port_window] - $arrival_ss}]
    set room_ff [expr {$::close_mean_ff + [close_port_window] - $arrival_ff}]
    if {$need_ss > $room_ss || $need_ff > $room_ff} {
      utl::warn FLW 972 [format "close: %s is on a port path; its delay is held to %.1f/%.1f ps of %.1f/%.1f ps" \
        $pin_name $room_ss $room_ff $need_ss $need_ff]
      set need_ss [expr {min($need_ss, $room_ss)}]
      set need_ff [expr {min($need_ff, $room_ff)}]
      if {$need_ss <= 1.0 && $need_ff <= 1.0} {
        dict set ::close_moves $pin_name {0.0 0.0}
        return {0.0 0.0}
      }
    }
  }
  set move [close_skew_delay_stock $pin_name $need_ss $need_ff {*}$args]
  dict set ::close_moves $pin_name $move
  return $move
}

# a delay for each port register that the skew step leaves early, held so that a
# register that launches into a tile keeps its pairs under the allowance
proc close_port_step {} {
  set plan [skew_plan_read $::env(ECO_SKEW_PLAN)]
  set allowance [expr {30.0 - $::env(ECO_SKEW_MARGIN)}]
  # room left on each register's pairs into the tiles, after the tiles' moves
  set room {}
  foreach entry [dict get $plan regs] {
    lassign $entry direction pin copy skew_ss skew_ff
    if {$direction ne "in"} continue
    set tile [expr {[dict exists $::close_moves $copy/clk] ? [dict get $::close_moves $copy/clk] : {0.0 0.0}}]
    set own [expr {[dict exists $::close_moves $pin] ? [dict get $::close_moves $pin] : {0.0 0.0}}]
    set free {}
    foreach skew [list $skew_ss $skew_ff] corner {0 1} {
      if {$skew eq "-"} {
        lappend free 1e9
      } else {
        lappend free [expr {$allowance - ($skew + [lindex $own $corner] - [lindex $tile $corner])}]
      }
    }
    if {[dict exists $room $pin]} {
      lassign [dict get $room $pin] old_ss old_ff
      set free [list [expr {min($old_ss, [lindex $free 0])}] [expr {min($old_ff, [lindex $free 1])}]]
    }
    dict set room $pin $free
  }
  close_window_line $::close_ports $::close_moves "after the skew step (predicted)"
  estimate_parasitics -placement
  set window [close_port_window]
  set mean_ss [close_mean $::close_ports $::close_moves 0]
  set mean_ff [close_mean $::close_ports $::close_moves 1]
  set delayed 0
  set late 0
  dict for {pin arrival} $::close_ports {
    # the tiles' clock pins and the blocks are not delayed here
    if {[string match "g_tile*" $pin] || [[[sta::sta_to_db_pin [skew_pin $pin]] getInst] isBlock]} continue
    set move [expr {[dict exists $::close_moves $pin] ? [dict get $::close_moves $pin] : {0.0 0.0}}]
    set now_ss [expr {[lindex $arrival 0] + [lindex $move 0]}]
    set now_ff [expr {[lindex $arrival 1] + [lindex $move 1]}]
    if {$now_ss > $mean_ss + $window || $now_ff > $mean_ff + $window} {
      incr late
    }
    set need_ss [expr {max(0.0, $mean_ss - $window - $now_ss)}]
    set need_ff [expr {max(0.0, $mean_ff - $window - $now_ff)}]
    if {$need_ss <= 0.0 && $need_ff <= 0.0} continue
    if {[dict exists $room $pin]} {
      lassign [dict get $room $pin] free_ss free_ff
      if {$need_ss > $free_ss || $need_ff > $free_ff} {
        utl::warn FLW 973 [format "close: %s is early by %.1f/%.1f ps but launches into a tile with %.1f/%.1f ps to spare" \
          $pin $need_ss $need_ff $free_ss $free_ff]
        set need_ss [expr {min($need_ss, $free_ss)}]
        set need_ff [expr {min($need_ff, $free_ff)}]
        if {$need_ss <= 1.0 && $need_ff <= 1.0} continue
      }
    }
    set extra [close_skew_delay_stock $pin $need_ss $need_ff $::env(ECO_SKEW_REG_BUFFER) $::env(ECO_SKEW_REG_BUFFER) \
      "$::env(ECO_NAME)_port_reg$delayed"]
    dict set ::close_moves $pin [list [expr {[lindex $move 0] + [lindex $extra 0]}] [expr {[lindex $move 1] + [lindex $extra 1]}]]
    utl::info FLW 974 [format "close: %s early by %.1f/%.1f ps, delayed by %.1f/%.1f ps" $pin $need_ss $need_ff {*}$extra]
    incr delayed
  }
  utl::info FLW 975 "close: $delayed early port registers delayed, $late late ones left (a delay cannot bring them in)"
  close_window_line $::close_ports $::close_moves "after the round (predicted)"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
  }
}

# x of the supply vias from M2 up, by net, in the row band [y0, y1] and span [x0, x1] (DBU)
proc close_straps {net_name x0 x1 y0 y1} {
  set found {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $x
      }
    }
  }
  return [lsort -unique -integer $found]
}

proc close_nearest {value values} {
  set best {}
  foreach other $values {
    if {$best eq {} || abs($other - $value) < abs($best - $value)} {
      set best $other
    }
  }
  return $best
}

# large clock buffers in the narrow row segments, onto their segments' straps
proc close_ir_step {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set segment_limit [expr {round($::env(ECO_IR_SEGMENT_UM) * $dbu)}]
  set gain [expr {round(0.5 * $dbu)}]
  # rows by their y
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
  }
  set moved 0
  set looked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set match 0
    foreach prefix [split $::env(ECO_IR_CELLS) ,] {
      if {[string match "${prefix}*" $master]} {
        set match 1
      }
    }
    if {!$match || [$inst getPlacementStatus] ne "PLACED"} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} continue
    set box [$inst getBBox]
    set row NULL
    if {[dict exists $rows [$box yMin]]} {
      foreach candidate [dict get $rows [$box yMin]] {
        set rbox [$candidate getBBox]
        if {[$box xMin] >= [$rbox xMin] && [$box xMax] <= [$rbox xMax]} {
          set row $candidate
        }
      }
    }
    if {$row eq "NULL"} continue
    set rbox [$row getBBox]
    set x0 [$rbox xMin]
    set x1 [$rbox xMax]
    if {$x1 - $x0 >= $segment_limit} continue
    incr looked
    set height [expr {[$box yMax] - [$box yMin]}]
    set band [expr {$::env(ECO_IR_ROWS) * $height}]
    set vss [close_straps VSS $x0 $x1 [expr {[$box yMin] - $band}] [expr {[$box yMax] + $band}]]
    set vdd [close_straps VDD $x0 $x1 [expr {[$box yMin] - $band}] [expr {[$box yMax] + $band}]]
    set targets [concat $vss $vdd]
    if {![llength $targets]} {
      utl::warn FLW 976 "close: no supply strap in the row segment of [$inst getName]; left as it is"
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    close_cost_setup $vss $vdd
    set best_cost [close_cost [expr {([$box xMin] + [$box xMax]) / 2}]]
    set start_cost $best_cost
    set best {}
    # free slots in the same segment of this row and ECO_IR_ROWS rows either side
    for {set k -$::env(ECO_IR_ROWS)} {$k <= $::env(ECO_IR_ROWS)} {incr k} {
      set y [expr {[$box yMin] + $k * $height}]
      if {![dict exists $rows $y]} continue
      foreach other_row [dict get $rows $y] {
        set obox [$other_row getBBox]
        if {[$obox xMin] != $x0 || [$obox xMax] != $x1} continue
        set site [[$other_row getSite] getWidth]
        set taken {}
        foreach other [$block getInsts] {
          if {$other eq $inst} continue
          set b [$other getBBox]
          if {[$b yMax] <= $y || [$b yMin] >= $y + $height || [$b xMax] <= $x0 || [$b xMin] >= $x1} continue
          lappend taken [list [$b xMin] [$b xMax]]
        }
        for {set x $x0} {$x + $width <= $x1} {incr x $site} {
          set free 1
          foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {!$free} continue
          set cost [expr {[close_cost [expr {$x + $width / 2}]] + abs($k) * $height}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y [$other_row getOrient]]
          }
        }
      }
    }
    if {$best eq {} || $start_cost - $best_cost < $gain} continue
    lassign $best x y orient
    set from_x [$box xMin]
    set from_y [$box yMin]
    $inst setOrient $orient
    $inst setLocation $x $y
    utl::info FLW 977 [format "close: %s (%s) moved from (%.3f, %.3f) to (%.3f, %.3f) um, %.2f um nearer the straps" \
      [$inst getName] $master [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {($start_cost - $best_cost) / double($dbu)}]]
    incr moved
  }
  utl::info FLW 978 "close: $looked large clock buffers in row segments under $::env(ECO_IR_SEGMENT_UM) um, $moved moved"
}

# distance from a point to the nearest VSS strap plus that to the nearest VDD strap
proc close_cost_setup {vss vdd} {
  set ::close_vss $vss
  set ::close_vdd $vdd
}
proc close_cost {x} {
  set cost 0
  foreach straps [list $::close_vss $::close_vdd] {
    if {[llength $straps]} {
      set cost [expr {$cost + abs([close_nearest $x $straps] - $x)}]
    }
  }
  return $cost
}

# a buffer for each pin over the slew limit less ECO_SPLIT_MARGIN whose net's middle
# has no free point within 40 um straight up, down or sideways
proc close_free_at {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  set clear [expr {round($::env(ECO_BLOCK_CLEAR_UM) * [$block getDbUnitsPerMicron])}]
  foreach inst $::skew_blocks {
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $clear && $x <= [$box xMax] + $clear && $y >= [$box yMin] - $clear && $y <= [$box yMax] + $clear} {
      return 0
    }
  }
  return 1
}
proc close_split_step {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::skew_blocks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend ::skew_blocks $inst
    }
  }
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (100.0 - $::env(ECO_SPLIT_MARGIN)) / 100.0}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set_max_transition 1e6 [current_design]
  set reach [expr {40 * $dbu}]
  set step [expr {$dbu / 4}]
  set split 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      if {[string match "*VIOLATED*" $line]} {
        utl::error FLW 979 "close: slew report line not understood: $line"
      }
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getInst] isBlock] || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} continue
    set lbox [[$iterm getInst] getBBox]
    set dbox [[$driver getInst] getBBox]
    set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
    set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    set xm [expr {($lx + $dx) / 2}]
    set ym [expr {($ly + $dy) / 2}]
    # the usual round's search
    set near 0
    for {set d 0} {$d <= $reach && !$near} {incr d $step} {
      foreach {ox oy} [list 0 [expr {-$d}] 0 $d [expr {-$d}] 0 $d 0] {
        if {[close_free_at [expr {$xm + $ox}] [expr {$ym + $oy}]]} {
          set near 1
          break
        }
      }
    }
    if {$near} continue
    # the free point on the line from driver to pin nearest its middle
    set length [expr {hypot($lx - $dx, $ly - $dy)}]
    set samples [expr {max(2, int($length / $dbu))}]
    set best {}
    for {set i 1} {$i < $samples} {incr i} {
      set t [expr {double($i) / $samples}]
      set x [expr {round($dx + $t * ($lx - $dx))}]
      set y [expr {round($dy + $t * ($ly - $dy))}]
      if {![close_free_at $x $y]} continue
      set off [expr {abs($t - 0.5)}]
      if {$best eq {} || $off < [lindex $best 2]} {
        set best [list $x $y $off]
      }
    }
    # A buffer near either end would drive the same long wire. With no free point in
    # the middle third of the line, the net has only a tile under it between its
    # channels, and a buffer that drives it gets the strongest size of its kind.
    if {$best eq {} || [lindex $best 2] > 1.0 / 6} {
      set master [[$driver getInst] getMaster]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        utl::warn FLW 980 "close: the net on $pin_name crosses a tile with no free point in its middle third, and its driver [[$driver getInst] getName] ([$master getName]) is no buffer; left as it is"
        continue
      }
      set stronger [[ord::get_db] findMaster "$::env(ECO_FAR_DRIVER)_ASAP7_75t_$flavour"]
      if {$stronger eq "NULL"} {
        utl::error FLW 983 "close: no master $::env(ECO_FAR_DRIVER)_ASAP7_75t_$flavour"
      }
      if {[$stronger getName] eq [$master getName]} {
        utl::warn FLW 984 "close: the driver of $pin_name has the strongest size already; left as it is"
        continue
      }
      [$driver getInst] swapMaster $stronger
      utl::info FLW 985 [format "close: %s drives %s across a tile (%.1f um, no free point in the middle third); %s to %s (%s)" \
        [[$driver getInst] getName] $pin_name [expr {$length / double($dbu)}] [$master getName] [$stronger getName] \
        [regsub -all {\s+} [string trim $line] " "]]
      incr split
      continue
    }
    lassign $best x y
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "$::env(ECO_NAME)_far_split$split" -net_name "$::env(ECO_NAME)_far_split${split}_net"
    utl::info FLW 981 [format "close: buffer for %s at (%.2f, %.2f) um on the line from %s, %.1f um from its middle (%s)" \
      $pin_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$driver getInst] getName] \
      [expr {hypot($x - $xm, $y - $ym) / double($dbu)}] [regsub -all {\s+} [string trim $line] " "]]
    incr split
  }
  utl::info FLW 982 "close: $split pins over the slew limit on nets across a tile given a buffer or a stronger driver"
}

proc close_step {} {
  # the port registers and their mean arrivals, from the source's extraction
  set ::close_moves {}
  set ::close_ports [close_port_registers]
  set ::close_mean_ss [close_mean $::close_ports {} 0]
  set ::close_mean_ff [close_mean $::close_ports {} 1]
  close_window_line $::close_ports {} "before the round"
  close_split_step
  close_ir_step
  port_skew_step
  close_port_step
}
