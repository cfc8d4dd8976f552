# Scan chain stitching by location, after global placement

# Core flops form SCAN_CORE_CHAINS chains and ring_clk flops one more after them.
# At the top, each chain runs through one tile chain between two segments of top
# flops. A synchronizer's first stage is always followed by its own second stage, so
# no chain ends on it and it feeds nothing outside the synchronizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_enable [[$block findBTerm scan_en] getNet]
set core_chains $::env(SCAN_CORE_CHAINS)
set column_width [expr {round(5.4 * $dbu)}]

# Clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input_pin A
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input_pin CLK
    }
    set net [[$inst findITerm $input_pin] getNet]
  }
  return ""
}

# Column by column, up one column and down the next.
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $column_width}]
    set height [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    lappend keyed [list $column $height [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# The flop whose D a register's QN reaches through buffers and inverters.
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set load [$term getInst]
        set master_name [[$load getMaster] getName]
        if {[string match SDFH* $master_name] && [[$term getMTerm] getName] eq "D"} {
          return $load
        }
        if {[regexp {^(INV|BUF)} $master_name] && [$term isInputSignal]} {
          lappend next_nets [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Moves each synchronizer's second stage right behind its first stage.
proc pair_synchronizers {insts} {
  set partners {}
  foreach inst $insts {
    if {[string first sync_stage1 [$inst getName]] < 0} continue
    set partner [next_stage $inst]
    if {$partner eq ""} {
      error "scan stitch: [$inst getName] drives no second stage"
    }
    dict set partners [$inst getName] $partner
  }
  set second_stages {}
  foreach partner [dict values $partners] {
    lappend second_stages [$partner getName]
  }
  set ordered {}
  foreach inst $insts {
    set name [$inst getName]
    if {$name in $second_stages} continue
    lappend ordered $inst
    if {[dict exists $partners $name]} {
      lappend ordered [dict get $partners $name]
    }
  }
  return $ordered
}

# Cuts a flop list into equal parts, never right behind a synchronizer's first stage.
proc split_even {insts parts} {
  set count [llength $insts]
  set pieces {}
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set last [expr {$part == $parts - 1 ? $count - 1 : ($part + 1) * $count / $parts - 1}]
    while {$last < $count - 1 && [string first sync_stage1 [[lindex $insts $last] getName]] >= 0} {
      incr last
    }
    lappend pieces [lrange $insts $first $last]
    set first [expr {$last + 1}]
  }
  return $pieces
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Links scan_in[chain], the elements ({input output} terminal pairs) and
# scan_out[chain]. scan_out is scan_en AND the last output, so it stays low in
# function mode. The tie that drove it from the RTL is removed.
proc stitch_chain {chain elements} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach element $elements {
    lassign $element input output
    reconnect $input $net
    set net [output_net $output "scan_chain${chain}_$index"]
    incr index
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  if {[llength [$old_net getBTerms]] == 0} {
    foreach term [$old_net getITerms] {
      if {[$term isOutputSignal] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [$term getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_net$chain"]
  $port connect $out_net

  set last_inst [[lindex $elements end 1] getInst]
  set box [$last_inst getBBox]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate$chain"]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_enable
  [$gate findITerm Y] connect $out_net
}

# flops by clock domain
set core_flops {}
set ring_flops {}
set tile_chains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fec_tile"} {
    set box [$inst getBBox]
    foreach c {0 1} {
      lappend tile_chains [list [$box xMin] [$box yMin] $c $inst]
    }
    continue
  }
  if {![string match SDFH* $master_name]} continue
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan stitch: no clock port found behind [$inst getName]" }
  }
}

# core chains
set segments [split_even [pair_synchronizers [serpentine $core_flops $column_width]] $core_chains]
set tile_chains [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $tile_chains]]]
if {[llength $tile_chains] && [llength $tile_chains] != $core_chains} {
  error "scan stitch: [llength $tile_chains] tile chains for $core_chains core chains"
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set flops [lindex $segments $chain]
  set elements {}
  foreach inst $flops {
    lappend elements [list [$inst findITerm SI] [$inst findITerm QN]]
  }
  if {[llength $tile_chains]} {
    lassign [lindex $tile_chains $chain] x y c tile
    set half [expr {[llength $elements] / 2}]
    while {$half > 0 && [string first sync_stage1 [[lindex $flops [expr {$half - 1}]] getName]] >= 0} {
      incr half -1
    }
    set elements [concat [lrange $elements 0 [expr {$half - 1}]] \
      [list [list [$tile findITerm "scan_in\[$c\]"] [$tile findITerm "scan_out\[$c\]"]]] \
      [lrange $elements $half end]]
  }
  stitch_chain $chain $elements
  utl::info FLW 902 "scan chain $chain: [llength $flops] flops[expr {[llength $tile_chains] ? " and one tile chain" : ""}]"
}

# ring chain
if {[llength $ring_flops]} {
  set elements {}
  foreach inst [pair_synchronizers [serpentine $ring_flops $column_width]] {
    lappend elements [list [$inst findITerm SI] [$inst findITerm QN]]
  }
  stitch_chain $core_chains $elements
  utl::info FLW 903 "scan chain $core_chains: [llength $ring_flops] ring_clk flops"
}

# Timing-driven global placement adds buffers with no supply connections, and this
# database is the one that CI checks, so connect them here.
global_connect
