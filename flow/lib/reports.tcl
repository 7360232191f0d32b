# ============================================================================
# reports.tcl   Timing, congestion and picture reports of a stage
# ============================================================================

proc write_timing_report {file} {
  utl::teeFileBegin $file
  report_worst_slack -max
  report_worst_slack -min
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  utl::teeFileEnd
}

# The global route is an estimate only: the stage saves its database first.
proc write_congestion_report {file} {
  utl::teeFileBegin $file
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file [file rootname $file].rpt
  utl::teeFileEnd
}

# Supply nets and pins hidden, so the cells and macros show
proc write_layout_image {file} {
  save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} $file
}
