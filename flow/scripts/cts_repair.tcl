# Constraints again once the tree is built, so that the port delays count from the
# mean clock arrival, then setup and hold repair on the built tree

set ::clock_tree_built 1
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# clock and repair buffers on the supplies
global_connect
