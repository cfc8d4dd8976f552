# The tiles' clock pins as an ECO round's session reads them (openroad)
#
# An analysis for the run records, not a check: the layout of a round's results folder
# (ECO_SOURCE_DIR) is loaded as flow/scripts/fec_top_eco.tcl loads it (the flow's
# constraints, propagated clocks, the tiles and SRAMs by their Liberty views, the
# extraction read for each corner loaded), and for tiles 0, 4, 2 and 7 the late
# arrival at SS, the early arrival at FF and the slew at SS are printed at the clock
# pin and at the registered output res_valid (through the view's clock-to-output arc).
# With PROBE_INSERT (tile indices) a BUFx6f is put ahead of each of those tiles' clock
# pins as the clock skew step places it (flow/scripts/fec_top_skew.tcl), and the pins
# are read again: with the extraction kept (the changed nets then carry none), and
# with every net on the placement estimate, as the step measures its moves.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
proc probe_pin {pin} {
  return [format "%.1f/%.1f slew %.1f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max_rise]]
}
proc probe_show {label} {
  foreach index {0 4 2 7} {
    set clock [get_pins g_tile\\\[$index\\\].u_tile/clk]
    set output [get_pins g_tile\\\[$index\\\].u_tile/res_valid]
    puts "clock_pin_probe: $label tile $index clk [probe_pin $clock] res_valid [probe_pin $output]"
  }
}
probe_show extracted
if {[info exists ::env(PROBE_INSERT)] && $::env(PROBE_INSERT) ne ""} {
  source flow/scripts/fec_top_skew.tcl
  set block [ord::get_db_block]
  set ::skew_blocks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend ::skew_blocks $inst
    }
  }
  foreach index $::env(PROBE_INSERT) {
    set pin [get_pins g_tile\\\[$index\\\].u_tile/clk]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set point [skew_free_point [$box xCenter] [$box yCenter]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pin -location $point \
      -buffer_name probe_tile$index -net_name probe_tile${index}_net
    [$iterm getNet] setSigType CLOCK
  }
  probe_show "buffered, changed nets bare"
  estimate_parasitics -placement
  probe_show "buffered, all estimated"
}
puts "clock_pin_probe: done"
