# Edge pin placement for both levels

# Port names that match a glob, ordered by name and then by bit index.
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set base $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    lappend found [list $base $bit $name]
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# Origin and step in DBU of a layer's tracks along an edge.
proc track_pattern {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {N S}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Spreads ports evenly along one die edge between two offsets in um, cycling
# through the given layers. A pin lands on the nearest free track of its layer.
proc place_edge_pins {ports edge from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set spacing [expr {($to - $from) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [track_pattern $layer $edge] origin step
    set track [expr {round((($from + ($index + 0.5) * $spacing) * $dbu - $origin) / double($step))}]
    while {[info exists ::pin_tracks($edge,$layer,$track)]} {
      incr track
    }
    set ::pin_tracks($edge,$layer,$track) $port
    set along [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
      S { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      N { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      W { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      E { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
