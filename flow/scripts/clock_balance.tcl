# fec_top clock balance after the tree: gated branches, tiles and port registers

# The tree builder left the gated branches up to 50 ps from the mean arrival of the
# registers of clk, and the eight tiles' clock pins 55 ps apart at SS (runs/21). The
# own clock check allows a register that launches across a tile port to be clocked at
# most 30 ps after the one that captures, and the tiles' own registers already span
# 32 ps at SS (the shortest and longest clock paths of their view), so the tiles'
# middle must meet the top registers' mean closely. Two moves, judged at both corners:
#   1. each clock gate's clock pin to the tree net that brings its registers' mean
#      nearest the mean of all registers (best of three tries)
#   2. buffers ahead of each tile's clock pin, of the sizes that bring the middle of
#      its registers nearest that mean (each size tried and measured)
# With FEC_BALANCE_PIN_BUFFER = 1 every tile's clock pin gets at least one such
# buffer, so that the pin sees a short net and a sharp edge. On a long net the edge at
# the pin is slow (98 ps at SS into tiles 0 and 4 in run 27, where the other tiles had
# a buffer), and the tile's first clock buffer is then slower than at a sharp edge,
# which its view, giving the internal latency as one figure, does not show: a delay
# that the ECO stage later put ahead of such a pin sharpened the edge to 33 ps and
# moved the tile's registers by 18 ps where the pin moved by 34 (the session read 45),
# so the stage needed a second round (runs/29).
# Behind a pin buffer the session's reading held: in run 27's second round a delay
# read as 22.3 ps moved tile 0's pin by 21.6 ps and its worst register pair by 21.4 ps.
# Arrivals are nominal: the late arrival at the slow corner and the early one at the
# fast corner, with the derates taken out. The registers on port paths are reported
# before and after, against the window that sign-off holds them to.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set ::balance_late 1.05
set ::balance_early 0.95

# nominal arrival at a pin: {slow fast}, ps
proc balance_arrival {pin} {
  return [list [expr {[get_property $pin arrival_max_rise] / $::balance_late}] \
    [expr {[get_property $pin arrival_min_rise] / $::balance_early}]]
}

proc balance_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# internal latency of the tile at a corner from its view: the shortest (early) and the
# longest (late) clock tree path, derates taken out
proc balance_tile_latency {lib_files} {
  foreach file $lib_files {
    if {![string match *fec_tile_*.lib $file]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
      if {$at < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 400}]] -> value]} {
        utl::error FLW 950 "clock balance: no ${kind}_clock_tree_path in $file"
      }
      dict set found $kind $value
    }
    return [list [expr {[dict get $found min] / $::balance_early}] [expr {[dict get $found max] / $::balance_late}]]
  }
  utl::error FLW 951 "clock balance: no tile view among the corner's libraries"
}
set tile_latency [list [balance_tile_latency $::env(SLOW_LIB_FILES)] [balance_tile_latency $::env(FAST_LIB_FILES)]]

# branch of a clock net: free (buffers only up to the clk port), the name of the clock
# gate it hangs from, or empty for any other net
array unset ::balance_branch
proc balance_net_branch {net} {
  set key [$net getName]
  if {[info exists ::balance_branch($key)]} {
    return $::balance_branch($key)
  }
  set branch ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        set branch free
      }
    }
  } else {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [$driver getName]
    } elseif {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} {
        set branch [balance_net_branch $input]
      }
    }
  }
  set ::balance_branch($key) $branch
  return $branch
}

# tree nets with their driver, sink pins and box, by branch
proc balance_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set branch [balance_net_branch $net]
    if {$branch eq ""} continue
    dict lappend nets $branch $net
  }
  return $nets
}

# the arrival that a new sink on this net would see: the latest of its sinks now
proc balance_net_arrival {net} {
  set best {}
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [incr read] > 3} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set arrival [balance_arrival $pin]
    if {![llength $best] || [lindex $arrival 0] > [lindex $best 0]} {
      set best $arrival
    }
  }
  return $best
}

proc balance_distance {box x y} {
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {($dx + $dy) / double($::dbu)}]
}

# how far an arrival pair lies outside the target window, in windows
proc balance_cost {arrival target window} {
  if {![llength $arrival]} {
    return 1e9
  }
  set cost 0.0
  foreach value $arrival centre $target half $window {
    set cost [expr {max($cost, abs($value - $centre) / $half)}]
  }
  return $cost
}

# Tree nets of each branch with their box and the arrival a new sink would see, read
# once for each step; a net that takes a sink keeps its old figures.
proc balance_candidates {} {
  array unset ::balance_candidates
  dict for {branch nets} $::balance_nets {
    set entries {}
    foreach net $nets {
      set arrival [balance_net_arrival $net]
      if {![llength $arrival]} continue
      lappend entries [list $net [$net getTermBBox] $arrival]
    }
    set ::balance_candidates($branch) $entries
  }
}

# Moves a sink (dbITerm) to the tree net of its branch within reach whose arrival
# fits the window best; returns the predicted arrival, or the present one.
array unset ::balance_added
proc balance_move {iterm branch target window reach} {
  set pin [sta::find_pin [$iterm getName]]
  set now [balance_arrival $pin]
  set best_cost [balance_cost $now $target $window]
  if {$best_cost <= 1.0 || ![info exists ::balance_candidates($branch)]} {
    return $now
  }
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set current [$iterm getNet]
  set best ""
  set best_arrival $now
  foreach entry $::balance_candidates($branch) {
    lassign $entry net net_box arrival
    if {$net eq $current} continue
    if {[info exists ::balance_added([$net getName])] && $::balance_added([$net getName]) >= $::env(FEC_BALANCE_MAX_ADDED)} continue
    if {[balance_distance $net_box $x $y] > $reach} continue
    set cost [balance_cost $arrival $target $window]
    if {$cost < $best_cost - 0.05} {
      set best_cost $cost
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    incr ::balance_added([$best getName])
  }
  return $best_arrival
}

# registers of clk at the top, without the blocks
proc balance_registers {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc balance_means {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lassign [balance_arrival $pin] arrival_slow arrival_fast
    lappend slow $arrival_slow
    lappend fast $arrival_fast
  }
  return [list [balance_mean $slow] [balance_mean $fast]]
}

proc balance_report {label pins target window} {
  set outside 0
  set worst 0.0
  foreach pin $pins {
    set arrival [balance_arrival $pin]
    set cost [balance_cost $arrival $target $window]
    if {$cost > 1.0} {
      incr outside
    }
    set worst [expr {max($worst, $cost)}]
  }
  utl::info FLW 953 [format "clock balance: %s: %d of %d outside %.0f/%.0f ps of %.1f/%.1f ps (worst %.2f windows)" \
    $label $outside [llength $pins] {*}$window {*}$target $worst]
}

# register clock pins that launch into or capture from the given pins, through logic
proc balance_endpoint_registers {from_pins to_pins} {
  set found {}
  if {[llength $from_pins]} {
    foreach pin [get_fanout -from $from_pins -endpoints_only -flat] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} continue
      set clock_pin [get_pins -quiet -of_objects [get_cells [get_full_name [$pin instance]]] -filter "is_clock"]
      foreach clock $clock_pin {
        dict set found [get_full_name $clock] $clock
      }
    }
  }
  if {[llength $to_pins]} {
    foreach pin [get_fanin -to $to_pins -startpoints_only -flat] {
      if {![get_property $pin is_clock]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      dict set found [get_full_name $pin] $pin
    }
  }
  return [dict values $found]
}

# how far an arrival pair lies outside [low, high] at either corner, ps
proc balance_violation {arrival low high} {
  set worst 0.0
  foreach value $arrival bottom $low top $high {
    set worst [expr {max($worst, $bottom - $value, $value - $top)}]
  }
  return $worst
}

# One buffer of the given size right ahead of a tile's clock pin, the tree estimated
# again; returns its name. Each size is tried and removed again in turn, since
# resizing the buffer in place left the estimated parasitics stale (EST-0104).
proc balance_tile_buffer {iterm master_name name} {
  set box [$iterm getBBox]
  set location [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  insert_buffer -buffer_cell $master_name -load_pins [sta::find_pin [$iterm getName]] -location $location \
    -buffer_name $name -net_name "${name}_net"
  set net [$iterm getNet]
  set driver NULL
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "NULL" || ![string match "${name}*" [$driver getName]]} {
    utl::error FLW 952 "clock balance: no buffer ahead of [$iterm getName]"
  }
  $net setSigType CLOCK
  estimate_parasitics -placement
  return [$driver getName]
}

set ::balance_nets [balance_tree_nets]
set window_gate [list $::env(FEC_BALANCE_GATE_WINDOW) [expr {$::env(FEC_BALANCE_GATE_WINDOW) * 0.65}]]
set window_port [list $::env(FEC_BALANCE_PORT_WINDOW) [expr {$::env(FEC_BALANCE_PORT_WINDOW) * 0.65}]]
set reach $::env(FEC_BALANCE_REACH_UM)

# the groups
set registers [balance_registers]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_tile"} {
    lappend tiles $inst
  }
}
set port_inputs [get_ports -quiet {in_* bus_in*}]
set port_outputs [get_ports -quiet {out_* bus_out* retry_req}]
set on_ports [balance_endpoint_registers $port_inputs $port_outputs]
utl::info FLW 954 [format "clock balance: %d registers of clk, %d on port paths" [llength $registers] [llength $on_ports]]
set target [balance_means $registers]
balance_report "port registers before" $on_ports $target $window_port

# 1. clock gates
set gates {}
foreach pin $registers {
  set branch [balance_net_branch [[sta::sta_to_db_pin $pin] getNet]]
  if {$branch ne "free" && $branch ne ""} {
    dict lappend gates $branch $pin
  }
}
dict for {gate pins} $gates {
  set clock_iterm [[$block findInst $gate] findITerm CLK]
  set gate_pin [sta::find_pin [$clock_iterm getName]]
  set start [balance_means $pins]
  set best_net [$clock_iterm getNet]
  set best_cost [balance_cost $start $target $window_gate]
  for {set try 0} {$try < 3 && $best_cost > 0.5} {incr try} {
    balance_candidates
    set mean [balance_means $pins]
    set gate_target {}
    foreach centre $target value $mean at [balance_arrival $gate_pin] {
      lappend gate_target [expr {$centre - ($value - $at)}]
    }
    balance_move $clock_iterm free $gate_target $window_gate $reach
    estimate_parasitics -placement
    set cost [balance_cost [balance_means $pins] $target $window_gate]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net [$clock_iterm getNet]
    }
  }
  if {[$clock_iterm getNet] ne $best_net} {
    $clock_iterm disconnect
    $clock_iterm connect $best_net
    estimate_parasitics -placement
  }
  utl::info FLW 955 [format "clock balance: gate %s (%d registers) mean %.1f/%.1f ps, now %.1f/%.1f ps, target %.1f/%.1f ps" \
    $gate [llength $pins] {*}$start {*}[balance_means $pins] {*}$target]
}

# 2. tiles, so that the middle of their internal registers (the pin plus the middle
# of the view's shortest and longest clock paths) meets the registers' mean
set target [balance_means $registers]
set half_tile [list $::env(FEC_BALANCE_TILE_WINDOW) [expr {$::env(FEC_BALANCE_TILE_WINDOW) * 0.65}]]
set low {}
set high {}
foreach centre $target latency $tile_latency half $half_tile {
  set middle [expr {$centre - ([lindex $latency 0] + [lindex $latency 1]) / 2}]
  lappend low [expr {$middle - $half}]
  lappend high [expr {$middle + $half}]
}
set index 0
foreach inst $tiles {
  set iterm [$inst findITerm clk]
  set pin [sta::find_pin [$iterm getName]]
  set before [balance_arrival $pin]
  set stages 0
  # the load of the next stage: the tile's clock pin, and behind a pin buffer that
  # buffer's input, so that the pin buffer stays the one that drives the pin
  set load $iterm
  while {$stages < $::env(FEC_BALANCE_MAX_STAGES)} {
    set violation [balance_violation [balance_arrival $pin] $low $high]
    # the pin buffer (FEC_BALANCE_PIN_BUFFER): the first stage is placed whatever the
    # violation, of the size among FEC_BALANCE_PIN_BUFFERS (strong sizes only: in
    # the scratch build of runs/29 the size that left the least at tile 4 was a BUFx2,
    # with a 79 ps edge at the pin) that leaves the least
    set forced [expr {$stages == 0 && $::env(FEC_BALANCE_PIN_BUFFER)}]
    if {$violation <= 0.0 && !$forced} break
    set best_master ""
    set best_violation [expr {$forced ? 1e9 : $violation}]
    set masters [expr {$forced ? $::env(FEC_BALANCE_PIN_BUFFERS) : $::env(FEC_BALANCE_TILE_BUFFERS)}]
    foreach master_name $masters {
      set buffer [balance_tile_buffer $load $master_name "balance_tile${index}_$stages"]
      set trial [balance_violation [balance_arrival $pin] $low $high]
      remove_buffers $buffer
      estimate_parasitics -placement
      if {$trial < $best_violation - 0.5} {
        set best_violation $trial
        set best_master $master_name
      }
    }
    if {$best_master eq ""} break
    set placed [balance_tile_buffer $load $best_master "balance_tile${index}_$stages"]
    if {$forced} {
      set load [[$block findInst $placed] findITerm A]
      if {$load eq "NULL"} {
        utl::error FLW 959 "clock balance: no input A on pin buffer $placed"
      }
    }
    incr stages
  }
  utl::info FLW 956 [format "clock balance: %s clock pin %.1f/%.1f ps, window %.1f to %.1f / %.1f to %.1f ps, now %.1f/%.1f ps, %d buffers" \
    [$inst getName] {*}$before [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1] {*}[balance_arrival $pin] $stages]
  incr index
}

set target [balance_means $registers]
balance_report "port registers after" $on_ports $target $window_port
