# fec_tile timing on the extracted layout, one parasitics set for each corner

# The stock report reads the extracted parasitics once, which leaves fast-corner hold
# a few ps off the sign-off figure, so they are read again for each corner here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
