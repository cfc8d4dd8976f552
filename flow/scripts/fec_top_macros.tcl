# fec_top macros: two rows of four tiles along the north and south core edges, and the
# six SRAMs in the center band at their zones

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# tiles
# Tiles 0 to 3 form the north row in R0, with their pins on the south edge, and
# tiles 4 to 7 the south row mirrored (MX), so that every tile's pins face the band.
# Tile pitch and channel are whole sites, so the mirrored copies stay on the grid.
set tiles [macros_of fec_tile]
if {[llength $tiles] != 8} {
  error "top macros: [llength $tiles] fec_tile instances, 8 expected"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set channel [expr {150 * $site_width}]
set row_span [expr {4 * $tile_width + 3 * $channel}]
set west [expr {[$core xMin] + (([$core dx] - $row_span) / 2 / $site_width) * $site_width}]
set rows [expr {[$core dy] / $row_height}]
set north [expr {[$core yMin] + $rows * $row_height - $tile_height}]
set south [$core yMin]
for {set k 0} {$k < 8} {incr k} {
  set x [expr {($west + ($k % 4) * ($tile_width + $channel)) / double($dbu)}]
  if {$k < 4} {
    put_macro [lindex $tiles $k] $x [expr {$north / double($dbu)}] R0
  } else {
    put_macro [lindex $tiles $k] $x [expr {$south / double($dbu)}] MX
  }
}

# SRAMs
# Each pair faces across a shared channel of 10 um: the west SRAM is flipped (FN) so
# that its pins on the M4 edge look east, the east one stands in N with its pins
# looking west. The channel holds the hold buffers of both. The reliability store's
# pair is centered on x = 234 um and the codeword buffer's two pairs fill 341 to 456 um.
set band_bottom [expr {$south + $tile_height}]
set band_top $north
set srams [macros_of fakeram_256x64]
set reliability {}
set codeword {}
foreach inst $srams {
  if {[string match *rel_store* [$inst getName]]} {
    lappend reliability $inst
  } else {
    lappend codeword $inst
  }
}
if {[llength $reliability] != 2 || [llength $codeword] != 4} {
  error "top macros: [llength $reliability] reliability and [llength $codeword] codeword buffer SRAMs, 2 and 4 expected"
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set sram_y [expr {($band_bottom + (($band_top - $band_bottom - $sram_height) / 2 / $row_height) * $row_height) / double($dbu)}]
set pin_channel 10.0

proc put_pair {pair west y sram_width pin_channel} {
  put_macro [lindex $pair 0] $west $y MY
  put_macro [lindex $pair 1] [expr {$west + $sram_width + $pin_channel}] $y R0
}

put_pair $reliability [expr {234.0 - $pin_channel / 2 - $sram_width}] $sram_y $sram_width $pin_channel
put_pair [lrange $codeword 0 1] 341.0 $sram_y $sram_width $pin_channel
put_pair [lrange $codeword 2 3] [expr {456.0 - 2 * $sram_width - $pin_channel}] $sram_y $sram_width $pin_channel
