# fec_top clock skew at the tile ports: delay on each tile's clock pin and on the top
# registers that capture from the tiles
#
# The own clock check (the specification, Own checks) allows a register that launches
# into a tile port, or out of one, to be clocked at most 30 ps after the register that
# captures. On the fifth ECO round's layout 1,107 of 3,200 pairs were later than that at
# SS (up to 90.3 ps) and 420 at FF (runs/18). Nearly all of them launch at the top into
# a tile: the top's tree brings the clock to the eight tiles' clock pins up to 65 ps
# apart at SS and 54 ps at FF (tile 0 latest, tile 7 earliest), while the top's
# launching registers feed all eight tiles at once. A delay on a tile's clock pin moves
# every register in that tile later: it takes from the pairs into the tile and adds to
# the pairs out of it, and a delay on the clock pin of a top register that captures from
# a tile takes that back. Both delays are chains of buffers, added until the measured
# arrival has moved by what the plan asks at both corners.
#
# The plan (ECO_SKEW_PLAN, flow/scripts/port_skew_plan.py) gives the present skews of the
# pairs, from a flat analysis of the source layout with the tiles' netlists and
# parasitics. This session has the tiles as timing views, so it measures only how far
# each delay moves the arrival at the pin it was put on, and predicts the pairs' skews
# from that. ECO_SKEW_MARGIN (ps) is kept below the 30 ps allowance, for the routing of
# the new nets. The session must load the slow and the fast corner (CORNERS): the late
# arrival is read at the slow one and the early arrival at the fast one, scaled by the
# ratio of the late and early derates.

proc skew_plan_read {name} {
  set plan [dict create tiles {} regs {}]
  set channel [open $name]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      tile {
        if {[llength $fields] != 4} {
          utl::error FLW 960 "skew plan $name:$number: line not understood"
        }
        dict set plan tiles [lindex $fields 1] [lrange $fields 2 3]
      }
      in - out {
        if {[llength $fields] != 5} {
          utl::error FLW 960 "skew plan $name:$number: line not understood"
        }
        dict lappend plan regs [lrange $fields 0 4]
      }
      default {
        utl::error FLW 960 "skew plan $name:$number: line not understood"
      }
    }
  }
  close $channel
  if {![dict size [dict get $plan tiles]]} {
    utl::error FLW 961 "skew plan $name has no tile"
  }
  return $plan
}

# The plan names pins as the flat timer does (brackets unescaped), which the timer here
# finds too.
proc skew_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 968 "skew: pin $name of the plan is not in the design"
  }
  return $pin
}

# late arrival at SS and late arrival at FF (from the early one), ps
proc skew_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list $late [expr {$early * $::skew_derate_ratio}]]
}

# a point near (x, y) in DBU that lies on no block widened by 1 um, or {}
proc skew_free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear $dbu
  set step [expr {$dbu / 4}]
  for {set d 0} {$d <= 40 * $dbu} {incr d $step} {
    foreach {dx dy} [list 0 0 0 [expr {-$d}] 0 $d [expr {-$d}] 0 $d 0] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      set free 1
      foreach inst $::skew_blocks {
        set box [$inst getBBox]
        if {$px >= [$box xMin] - $clear && $px <= [$box xMax] + $clear && \
            $py >= [$box yMin] - $clear && $py <= [$box yMax] + $clear} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
      }
    }
  }
  return {}
}

# Buffers ahead of a pin, one at a time, each driving the one before, until the pin's
# arrival has moved by at least need_ss at SS and need_ff at FF; returns the move. The
# first buffer (cell) drives the pin, and the ones ahead of it (cell_ahead) drive only
# a buffer's input, which gives finer steps: in a first try with one cell throughout,
# the first buffer ahead of a tile's clock pin moved it by about 35 ps at SS and 17 ps
# at FF.
proc skew_delay {pin_name need_ss need_ff cell cell_ahead prefix} {
  set target [skew_pin $pin_name]
  lassign [skew_arrival $target] start_ss start_ff
  set load $target
  set moved_ss 0.0
  set moved_ff 0.0
  for {set stage 0} {$moved_ss < $need_ss || $moved_ff < $need_ff} {incr stage} {
    if {$stage == $::env(ECO_SKEW_MAX_STAGES)} {
      utl::warn FLW 962 [format "skew: %s moved %.1f/%.1f ps of %.1f/%.1f ps after %d buffers" \
        $pin_name $moved_ss $moved_ff $need_ss $need_ff $stage]
      break
    }
    set iterm [sta::sta_to_db_pin $load]
    set box [$iterm getBBox]
    set point [skew_free_point [$box xCenter] [$box yCenter]]
    if {$point eq {}} {
      utl::error FLW 963 "skew: no free point within 40 um of [get_full_name $load]"
    }
    insert_buffer -buffer_cell [expr {$stage ? $cell_ahead : $cell}] -load_pins $load -location $point \
      -buffer_name "${prefix}_$stage" -net_name "${prefix}_${stage}_net"
    # the names get a number appended: the new driver of the load is the buffer
    set buffer NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "NULL" || ![string match "${prefix}_*" [$buffer getName]]} {
      utl::error FLW 964 "skew: the buffer ahead of [get_full_name $load] was not found"
    }
    [$iterm getNet] setSigType CLOCK
    set load [skew_pin "[$buffer getName]/A"]
    lassign [skew_arrival $target] now_ss now_ff
    set moved_ss [expr {$now_ss - $start_ss}]
    set moved_ff [expr {$now_ff - $start_ff}]
  }
  return [list $moved_ss $moved_ff]
}

proc port_skew_step {} {
  set block [ord::get_db_block]
  set allowance [expr {30.0 - $::env(ECO_SKEW_MARGIN)}]
  set ::skew_derate_ratio [expr {1.05 / 0.95}]
  set ::skew_blocks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend ::skew_blocks $inst
    }
  }
  set plan [skew_plan_read $::env(ECO_SKEW_PLAN)]
  # A net whose pins change loses its extracted parasitics, and its wire then counts as
  # nothing, which made the arrival at a delayed pin jump by up to 87 ps at SS for one
  # buffer in a first try. The moves are measured with every net estimated from the
  # placement instead, so that the old and new nets are judged alike; the extraction
  # is read again afterwards for the rest of the round.
  estimate_parasitics -placement

  # each copy's clock pin, by the worst pair into it
  set moved {}
  set index 0
  dict for {copy worst} [dict get $plan tiles] {
    lassign $worst in_ss in_ff
    set need_ss [expr {max(0.0, $in_ss - $allowance)}]
    set need_ff [expr {max(0.0, $in_ff - $allowance)}]
    # a need under 1 ps is not worth a buffer's 20 ps or more
    if {$need_ss > 1.0 || $need_ff > 1.0} {
      set move [skew_delay $copy/clk $need_ss $need_ff $::env(ECO_SKEW_TILE_BUFFER) $::env(ECO_SKEW_REG_BUFFER) \
        "$::env(ECO_NAME)_skew_tile$index"]
    } else {
      set move {0.0 0.0}
    }
    dict set moved $copy $move
    utl::info FLW 965 [format "skew: %s clock pin needs %.1f ps at SS and %.1f at FF, moved %.1f and %.1f" \
      $copy $need_ss $need_ff {*}$move]
    incr index
  }

  # each top register that captures from a copy, by its worst pair after the copy's move
  set needs {}
  foreach entry [dict get $plan regs] {
    lassign $entry direction pin copy skew_ss skew_ff
    if {$direction ne "out"} continue
    lassign [dict get $moved $copy] move_ss move_ff
    set need_ss [expr {$skew_ss eq "-" ? 0.0 : max(0.0, $skew_ss + $move_ss - $allowance)}]
    set need_ff [expr {$skew_ff eq "-" ? 0.0 : max(0.0, $skew_ff + $move_ff - $allowance)}]
    if {[dict exists $needs $pin]} {
      lassign [dict get $needs $pin] old_ss old_ff
      set need_ss [expr {max($need_ss, $old_ss)}]
      set need_ff [expr {max($need_ff, $old_ff)}]
    }
    dict set needs $pin [list $need_ss $need_ff]
  }
  set reg_moved {}
  set delayed 0
  dict for {pin need} $needs {
    lassign $need need_ss need_ff
    if {$need_ss <= 0 && $need_ff <= 0} continue
    dict set reg_moved $pin [skew_delay $pin $need_ss $need_ff $::env(ECO_SKEW_REG_BUFFER) $::env(ECO_SKEW_REG_BUFFER) \
      "$::env(ECO_NAME)_skew_reg$delayed"]
    incr delayed
  }
  utl::info FLW 966 "skew: [dict size $needs] top registers capture from the tiles, $delayed of them delayed"

  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
  }

  # the pairs' skews predicted from the moves
  foreach corner {0 1} label {SS FF} {
    set worst -1e9
    set worst_text ""
    set late 0
    set count 0
    foreach entry [dict get $plan regs] {
      lassign $entry direction pin copy skew_ss skew_ff
      set skew [lindex [list $skew_ss $skew_ff] $corner]
      if {$skew eq "-"} continue
      set tile_move [lindex [dict get $moved $copy] $corner]
      set reg_move [expr {[dict exists $reg_moved $pin] ? [lindex [dict get $reg_moved $pin] $corner] : 0.0}]
      if {$direction eq "in"} {
        set after [expr {$skew + $reg_move - $tile_move}]
      } else {
        set after [expr {$skew + $tile_move - $reg_move}]
      }
      incr count
      if {$after > 30.0} {
        incr late
      }
      if {$after > $worst} {
        set worst $after
        set worst_text "$direction $pin $copy"
      }
    }
    utl::info FLW 967 [format "skew: predicted at %s: %d of %d top registers' worst pairs over 30 ps, worst %.1f ps (%s)" \
      $label $late $count $worst $worst_text]
  }
}
