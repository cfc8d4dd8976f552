# fec_top pins, by interface on the edge that faces its neighbour

source flow/scripts/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The center band lies between the two tile rows, which stand on the core's north
# and south edges.
set tile_height [expr {[[[ord::get_db] findMaster fec_tile] getHeight] / double($dbu)}]
set band_bottom [expr {[$core yMin] / double($dbu) + $tile_height}]
set band_top [expr {[$core yMax] / double($dbu) - $tile_height}]

# West: the neighbouring port's bus over the two tile rows on M6, then the DSP's
# ingress within the band on M4 and M6. Bus pins within the band's height took the
# M6 tracks over the SRAMs, the only east-west layer there, and global routing
# overflowed in the SRAM columns. Bits 0 to 287 cross over the south row and 288 to
# 575 over the north row.
set bus_in [ports_matching bus_in*]
place_edge_pins [lrange $bus_in 0 287] W 0.5 [expr {$band_bottom - 0.5}] M6
place_edge_pins [lrange $bus_in 288 end] W [expr {$band_top + 0.5}] [expr {$die_height - 0.5}] M6
place_edge_pins [concat [ports_matching in_valid] [ports_matching in_start] [ports_matching in_data*]] \
  W $band_bottom $band_top {M4 M6}

# East: the bus leaves at the heights at which it came in, corrected data and the
# retry request within the band.
set bus_out [ports_matching bus_out*]
place_edge_pins [lrange $bus_out 0 287] E 0.5 [expr {$band_bottom - 0.5}] M6
place_edge_pins [lrange $bus_out 288 end] E [expr {$band_top + 0.5}] [expr {$die_height - 0.5}] M6
place_edge_pins [concat [ports_matching out_valid] [ports_matching out_start] [ports_matching out_data*] \
  [ports_matching out_count*] [ports_matching out_uncorr] [ports_matching retry_req]] \
  E $band_bottom $band_top {M4 M6}

# North: ring, clock and reset, and test pins all come down the channel between the
# two middle tiles of the north row, which ends right above the ring node and the
# registers. The tile rows are centered on the core, so that channel is at mid-width.
set middle [expr {$die_width / 2}]
place_edge_pins [concat [ports_matching ring_clk] [ports_matching ring_rst_n] [ports_matching ring_in_*] \
  [ports_matching ring_out_*] [ports_matching clk] [ports_matching rst_n] \
  [ports_matching scan_en] [ports_matching test_mode] [ports_matching scan_in*] [ports_matching scan_out*]] \
  N [expr {$middle - 3.5}] [expr {$middle + 3.5}] {M5 M7}
