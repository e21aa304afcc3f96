# Final timing with the extracted parasitics read at each corner
#
# The final report reads its SPEF once for all corners, which leaves the fast corner's hold a few
# ps off. Each corner reads the same SPEF here and gets its own worst paths.

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    with_output_to_variable paths {
      report_checks -scenes $corner -path_delay $side -group_path_count 5 -format end
    }
    puts $report "== $corner $side"
    puts $report $paths
  }
}
close $report
