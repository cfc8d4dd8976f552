# fec_tile key-equation registers in bit slices

# Element i of the key equation is a vertical slice, the i-th of KES_SLICES across
# the core from the west, above the Chien search and result banks, which stay along
# the pin edge. Its delta and theta bits alternate down the slice, so each bit pair
# sits beside the multiplier column that feeds it. Everything else is placed
# around them.
source flow/scripts/slices.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set slice_pitch [expr {[$core dx] / double($dbu) / $::env(KES_SLICES)}]
set slice_top [expr {$core_top - 1.0}]
set slice_bottom [expr {$core_top - 0.6 * [$core dy] / double($dbu)}]

set ::slice_sites [open $::env(RESULTS_DIR)/slice_sites.tsv w]
occupancy_init

set elements [registers_by_slice {^u_kes.pe\\?\[(\d+)\\?\]\.(?:delta|theta)_q}]
if {[dict size $elements] != $::env(KES_SLICES)} {
  error "slices: [dict size $elements] key-equation elements found, $::env(KES_SLICES) expected"
}
foreach element [lsort -integer [dict keys $elements]] {
  set registers [dict get $elements $element]
  set ordered {}
  foreach inst $registers {
    regexp {(delta|theta)_q\\?\[(\d+)\\?\]} [$inst getName] -> kind bit
    lappend ordered [list $bit [expr {$kind eq "delta" ? 0 : 1}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set step [expr {($slice_top - $slice_bottom) / [llength $ordered]}]
  set x [expr {$core_left + ($element + 0.5) * $slice_pitch - 0.675}]
  set index 0
  foreach entry $ordered {
    place_on_site [lindex $entry 2] $x [expr {$slice_top - $index * $step}]
    incr index
  }
}

close $::slice_sites
utl::info FLW 905 "slices: [dict size $elements] elements placed in slices"
