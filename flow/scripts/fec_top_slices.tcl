# fec_top syndrome and walk registers in bit slices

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

close $::slice_sites
utl::info FLW 906 "slices: syndrome and walk registers placed"
