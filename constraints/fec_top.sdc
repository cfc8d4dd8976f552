# fec_top constraints, in ps and fF

# The mode comes from the sign-off run. The flow reads this file with no mode, and
# then times the function clocks with scan_en and test_mode left free, so that
# shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set clk_period 889
set ring_period 4000
if {$mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# mode pins
if {$mode eq "func"} {
  # Function mode holds scan shift off and leaves the clock gates to their enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode selects the scan inputs and forces every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own arcs carry a wider derate: 10% on its
# delay arcs and 10% on its setup and hold checks. OpenSTA scales a setup check by the
# late factor and a hold check by the early one, so both check factors are 1.10 (each
# check 10% longer: 55 ps for the view's 50 ps).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# port electrical
# The timing views are written without the driving cell, which write_timing_model
# would count into every arc.
if {![info exists ::env(FEC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# budgets
set ingress_budget 355
set bus_budget 445
set egress_budget 400
set retry_budget 485
set ring_budget 2000
set scan_core_budget 300
set scan_ring_budget 1500
if {$mode eq "shift"} {
  set ingress_budget 4000
  set bus_budget 4000
  set egress_budget 4000
  set retry_budget 4000
  set ring_budget 4000
  set scan_core_budget 4000
  set scan_ring_budget 4000
}

# clk: ingress (west)
set_input_delay {*}$core -max $ingress_budget [get_ports {in_valid in_start in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_start in_data[*]}]

# clk: pass-through bus (west in, east out)
set_input_delay {*}$core -max $bus_budget [get_ports {bus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$core -max $bus_budget [get_ports {bus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {bus_out[*]}]

# clk: egress and retry (east)
set_output_delay {*}$core -max $egress_budget [get_ports {out_valid out_start out_data[*] out_count[*] out_uncorr}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_start out_data[*] out_count[*] out_uncorr}]
set_output_delay {*}$core -max $retry_budget [get_ports retry_req]
set_output_delay {*}$core -min 0 [get_ports retry_req]

# clk: scan chains 0 to 15
set_input_delay {*}$core -max $scan_core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$core -max $scan_core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# ring_clk: control ring (north)
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# ring_clk: scan chain 16
set_input_delay {*}$ring -max $scan_ring_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max $scan_ring_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# clk: scan enable and test mode
# They reach ring_clk registers too, where the crossing bound below covers them.
set_input_delay {*}$core -max $scan_core_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
  # The flow leaves scan_en and test_mode free at the function clock, so that shift
  # paths get hold repair. They only change between shifts at 100 MHz, so their
  # setup gets the ten core cycles of one shift cycle.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

  # The ring chain's scan_out gate takes scan_en, timed on clk, into a ring_clk
  # output, where the crossing bound would outrank the multicycle. That gate's
  # enable is static in both sign-off modes.
  set_false_path -setup -from [get_ports scan_en] -to [get_ports {scan_out[16]}]

  # The core-period crossing bound would also hold scan_en and test_mode to 889 ps
  # at every ring_clk register, counted from the core tree's mean arrival. They are
  # static in both sign-off modes, so one ring period, well inside a shift cycle,
  # bounds them there instead.
  set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

# asynchronous resets
# Each reset port feeds only the two-stage synchronizer of its own domain, so its
# path is bounded to one core period and has no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# Configuration, counter snapshots and the core-in-reset level cross between clk
# and ring_clk through fec_sync or as held data qualified by a synchronized toggle.
# These paths are bounded to one core period, so the held data settles before its
# qualifier is seen, and have no hold check between the asynchronous clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
