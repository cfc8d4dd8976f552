# fec_top syndrome, walk and bus stage registers in bit slices

# Syndrome j is one vertical slice of its ten bits across the center band. The
# accumulators and the finished copy stand in the ingress zone (0 to 90 um), and the
# walk register, which drives the dispatch bus, between the reliability SRAMs and
# 290 um. Slice j of each lies in the same west-to-east order as element j of the
# tiles. Everything else is placed around them.
source flow/scripts/slices.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_height [expr {[[[ord::get_db] findMaster fec_tile] getHeight] / double($dbu)}]
set band_bottom [expr {[$core yMin] / double($dbu) + $tile_height + 2.0}]
set band_top [expr {[$core yMax] / double($dbu) - $tile_height - 2.0}]

set ::slice_sites [open $::env(RESULTS_DIR)/slice_sites.tsv w]
occupancy_init

proc place_syndrome_slices {pattern west east bottom top} {
  set registers [registers_by_slice $pattern]
  if {[dict size $registers] == 0} {
    error "slices: no register matches $pattern"
  }
  utl::info FLW 907 "slices: [dict size $registers] registers match $pattern"
  set pitch [expr {($east - $west) / 30.0}]
  set step [expr {($top - $bottom) / 10.0}]
  dict for {index insts} $registers {
    set syndrome [expr {$index / 10}]
    set bit [expr {$index % 10}]
    foreach inst $insts {
      place_on_site $inst [expr {$west + ($syndrome + 0.5) * $pitch - 0.675}] [expr {$bottom + ($bit + 0.5) * $step}]
    }
  }
}

# accumulators and the finished copy, which share a slice
place_syndrome_slices {^u_front.u_syndrome.syndrome_q\\?\[(\d+)\\?\]} 4.0 105.0 $band_bottom $band_top
place_syndrome_slices {^u_front.u_syndrome.cw_syn\\?\[(\d+)\\?\]} 4.0 105.0 $band_bottom $band_top

# walk
place_syndrome_slices {^u_front.u_walk.disp_syn\\?\[(\d+)\\?\]} 262.0 339.0 $band_bottom $band_top

# pass-through bus
# Bit i of the bus stage stands in the channel between the two middle tiles, in the
# row of its two pins, so that every bit runs straight from the west pin to the east
# one over its tile row and the stage cuts its wire in two equal halves. Left to the
# placer, the stage drifted 150 um east (all bus_in paths at -208 ps). A channel row
# holds two stage registers, one on each side of the middle, and a bit whose row is
# full takes the nearest row with room.
set north_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_tile" && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
    lappend north_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set north_row [lsort -integer -index 0 $north_row]
set channel_middle [expr {([lindex $north_row 1 1] + [lindex $north_row 2 0]) / 2}]
set registers [registers_by_slice {^u_bus_stage.bus_out\\?\[(\d+)\\?\]}]
if {[dict size $registers] != 576} {
  error "slices: [dict size $registers] bus stage registers, 576 expected"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {bit insts} $registers {
  set pin [[lindex [[$block findBTerm "bus_in\[$bit\]"] getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row [expr {round(($pin_y - [$core yMin]) / double($row_height) - 0.5)}]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set place ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set row_y [expr {[$core yMin] + ($row + $step) * $row_height}]
      if {$row_y < [$core yMin] || $row_y + $row_height > [$core yMax]} continue
      foreach left [list [expr {$channel_middle - $width - $site_width}] [expr {$channel_middle + $site_width}]] {
        if {[site_is_free $row_y [expr {$left - $site_width}] [expr {$width + 2 * $site_width}]]} {
          set place [list $left $row_y]
          break
        }
      }
      if {$place ne ""} break
    }
    if {$place eq ""} {
      error "slices: no free row for [$inst getName] at mid-width"
    }
    lassign $place left row_y
    place_on_site $inst [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]
  }
}
utl::info FLW 908 [format "slices: 576 bus stage registers beside x = %.2f um" [expr {$channel_middle / double($dbu)}]]

close $::slice_sites
utl::info FLW 906 "slices: syndrome, walk and bus stage registers placed"
