# Setup repair on the placed design, then legalize again

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# Repair buffers arrive without supply connections until the final report stage, so
# connect them here, where the database is saved and checked.
global_connect
