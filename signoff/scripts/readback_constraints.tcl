# Port timing of the hand-off views, in ps and fF, the same in the Liberty and the flat session

create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Every port is timed against both clocks, so each one meets the domains it reaches
# without knowing them beforehand. The crossings between the two are left out, because
# the block's own constraints bound them with exceptions that the model does not carry.
set_clock_groups -asynchronous -group clk -group ring_clk
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_input_delay 0 -clock ring_clk -add_delay [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 0 -clock ring_clk -add_delay [all_outputs]
set_load 5 [all_outputs]

# The reset ports have no hold check in the block's constraints, so the model has no
# hold arc on them either.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
