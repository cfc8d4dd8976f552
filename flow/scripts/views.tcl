# Timing views and abstract of a hardened level, one corner a session

# With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock to output, which would hide hold misses at the top. The flow calls
# this once for each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set ::env(FEC_VIEWS) 1
if {$::env(VIEW_SOURCE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FEC_SDC)
# A routed stage has its extracted parasitics beside it, and earlier ones are estimated.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
