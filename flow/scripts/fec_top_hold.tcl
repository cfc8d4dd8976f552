# fec_top hold round: delays ahead of the top's endpoints whose hold flat timing finds
# short
#
# The round's session times the tiles through their Liberty views, and its hold repair
# (repair_timing -hold with ECO_HOLD_MARGIN) works on that timing. Flat timing with the
# tiles' netlists and parasitics read hold at the top registers that capture from the
# tiles 5 to 12 ps worse: on the closing round's layout rebuilt from a clean checkout,
# u_back.u_select.capture[55] and eight more endpoints missed hold at FF by up to 6.0 ps
# flat, where the round's session had read +6.5 ps (runs/20). The plan
# (ECO_HOLD_PLAN, flow/scripts/hold_ends.tcl) lists each top endpoint whose flat hold
# slack at SS or at FF is under ECO_HOLD_TARGET (ps), with the worse of its slacks.
# Planned from FF alone, run 24 ended with flat hold at SS -4.2 ps (runs/24). Here each gets buffers
# ahead of it, one at a time (ECO_HOLD_BUFFER, at most ECO_HOLD_MAX_STAGES), until its
# hold slack in this session has grown by what it lacks flat, or until its setup slack
# would fall under ECO_SETUP_MARGIN. Moves are measured with every net estimated from
# the placement, as in the clock skew step (fec_top_skew.tcl), and the extraction is
# read again afterwards for the rest of the round.

proc hold_plan_read {name} {
  set plan {}
  set channel [open $name]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      utl::error FLW 990 "hold plan $name:$number: line not understood"
    }
    lappend plan $fields
  }
  close $channel
  return $plan
}

proc hold_step {} {
  set block [ord::get_db_block]
  set ::skew_blocks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend ::skew_blocks $inst
    }
  }
  set plan [hold_plan_read $::env(ECO_HOLD_PLAN)]
  utl::info FLW 991 "hold: [llength $plan] endpoints under $::env(ECO_HOLD_TARGET) ps of flat hold slack at SS or FF"
  if {![llength $plan]} {
    return
  }
  estimate_parasitics -placement
  set index 0
  set short 0
  foreach entry $plan {
    lassign $entry pin_name flat
    set need [expr {$::env(ECO_HOLD_TARGET) - $flat}]
    set target [skew_pin $pin_name]
    set hold_start [get_property $target slack_min]
    set setup_start [get_property $target slack_max]
    set load $target
    set hold $hold_start
    set setup $setup_start
    set stage 0
    while {$hold - $hold_start < $need} {
      if {$stage == $::env(ECO_HOLD_MAX_STAGES)} {
        break
      }
      set iterm [sta::sta_to_db_pin $load]
      set box [$iterm getBBox]
      set point [skew_free_point [$box xCenter] [$box yCenter]]
      if {$point eq {}} {
        utl::error FLW 992 "hold: no free point within 40 um of [get_full_name $load]"
      }
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $load -location $point \
        -buffer_name "$::env(ECO_NAME)_hold${index}_$stage" -net_name "$::env(ECO_NAME)_hold${index}_${stage}_net"
      set buffer NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$buffer eq "NULL" || ![string match "$::env(ECO_NAME)_hold*" [$buffer getName]]} {
        utl::error FLW 993 "hold: the buffer ahead of [get_full_name $load] was not found"
      }
      set load [skew_pin "[$buffer getName]/A"]
      set hold [get_property $target slack_min]
      set setup [get_property $target slack_max]
      incr stage
      if {$setup < $::env(ECO_SETUP_MARGIN)} {
        break
      }
    }
    set gained [expr {$hold - $hold_start}]
    if {$gained < $need} {
      incr short
      utl::warn FLW 994 [format "hold: %s gained %.1f of %.1f ps after %d buffers (setup slack %.1f ps)" \
        $pin_name $gained $need $stage $setup]
    }
    utl::info FLW 995 [format "hold: %s flat %.1f ps, %d buffers, hold here %.1f to %.1f ps, setup %.1f to %.1f ps" \
      $pin_name $flat $stage $hold_start $hold $setup_start $setup]
    incr index
  }
  utl::info FLW 996 "hold: [llength $plan] endpoints given delays, $short short of their need"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
  }
}
