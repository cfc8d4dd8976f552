# fec_tile constraints, in ps and fF

# The mode comes from the sign-off run. The flow reads this file with no mode, and
# then times the function clock with scan_en and test_mode left free, so that
# shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set clk_period 889
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# port electrical
# The tile's own timing views are written without the driver, because
# write_timing_model would count it into every arc, and the top adds its own.
if {![info exists ::env(FEC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every tile input lands in a flop at the tile edge and every output leaves from one,
# so the wire at the top gets the cycle. The tile keeps 160 ps of the 862 ps after
# uncertainty for its side of each port (port buffer and setup, or clock to output
# and port buffer, 130 ps when placed, and 30 ps for its port registers' skew), and
# the rest is the outside's.
set edge_budget 702

# Every such input leaves a flop at the top, whose clock to output is about 25 ps at
# FF with the derate, so the tile counts 20 ps of the outside path toward hold.
set edge_hold 20

set scan_budget 300
if {$mode eq "shift"} {
  set edge_budget 4000
  set scan_budget 4000
}

# dispatch and key-equation start
set_input_delay {*}$outside -max $edge_budget [get_ports {disp_load disp_syn[*] disp_zero disp_mask[*] kes_start}]
set_input_delay {*}$outside -min $edge_hold [get_ports {disp_load disp_syn[*] disp_zero disp_mask[*] kes_start}]

# reliability stream
set_input_delay {*}$outside -max $edge_budget [get_ports {rel_valid rel_first rel_data[*] rel_tag[*]}]
set_input_delay {*}$outside -min $edge_hold [get_ports {rel_valid rel_first rel_data[*] rel_tag[*]}]

# result and coefficient readout
set_input_delay {*}$outside -max $edge_budget [get_ports {coef_sel[*]}]
set_input_delay {*}$outside -min $edge_hold [get_ports {coef_sel[*]}]
set_output_delay {*}$outside -max $edge_budget [get_ports {res_valid res_ok res_weight[*] res_count[*] coef_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_ok res_weight[*] res_count[*] coef_data[*]}]

# synchronous reset from the top
set_input_delay {*}$outside -max $edge_budget [get_ports rst_n]
set_input_delay {*}$outside -min $edge_hold [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  # The flow leaves scan_en and test_mode free at the function clock, so that shift
  # paths get hold repair. They only change between shifts at 100 MHz, so their
  # setup gets the ten core cycles of one shift cycle.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}
