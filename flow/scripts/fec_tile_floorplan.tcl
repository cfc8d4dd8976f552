# fec_tile pins, all on the south edge, which faces the center band in both tile rows

source flow/scripts/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# The key equation's elements stand as vertical slices across the width, element 0 in
# the west. Syndrome j seeds element j, so its ten bits enter right below that slice.
set slice_pitch [expr {($core_right - $core_left) / $::env(KES_SLICES)}]
set syndrome_bits [ports_matching disp_syn*]
for {set j 0} {$j < 30} {incr j} {
  set left [expr {$core_left + $j * $slice_pitch}]
  place_edge_pins [lrange $syndrome_bits [expr {10 * $j}] [expr {10 * $j + 9}]] S $left [expr {$left + $slice_pitch}] M5
}

# East of the syndromes, under the upper elements and beside the Chien search:
# dispatch control, clock and reset, reliability stream, results, coefficient
# readout and scan.
set east_ports [concat \
  [ports_matching disp_load] [ports_matching disp_zero] [ports_matching disp_mask*] [ports_matching kes_start] \
  [ports_matching clk] [ports_matching rst_n] \
  [ports_matching rel_valid] [ports_matching rel_first] [ports_matching rel_data*] [ports_matching rel_tag*] \
  [ports_matching res_*] \
  [ports_matching coef_sel*] [ports_matching coef_data*] \
  [ports_matching scan_en] [ports_matching test_mode] [ports_matching scan_in*] [ports_matching scan_out*]]
place_edge_pins $east_ports S [expr {$core_left + 30 * $slice_pitch}] $core_right M5
