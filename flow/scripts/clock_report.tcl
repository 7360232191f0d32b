# ============================================================================
# clock_report.tcl   Skew and insertion delay at the port registers
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/reports.tcl

set stage_db $build_dir/final.odb
if {[info exists ::env(STAGE_DB)]} {
  set stage_db $::env(STAGE_DB)
}
set spef $build_dir/final.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
foreach file [list $stage_db $spef] {
  if {![file exists $file]} {
    puts "FAIL  clock report: $file is missing"
    exit 1
  }
}

start_session
read_db $stage_db
read_corner_libraries $stage_corners
source $layer_rc
set load_spef {}
foreach corner $stage_corners {
  append load_spef "read_spef -corner $corner $spef\n"
}
read_built_clock_constraints func $load_spef

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
file mkdir $report_dir
set report $report_dir/clock_report.txt
write_clock_report $report $stage_corners

set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {port registers (\d+), outside the limit (\d+)} $text -> registers outside]} {
  puts "FAIL  clock report: no port register summary in $report"
  exit 1
}
if {$registers == 0} {
  puts "FAIL  clock report: no port registers found"
  exit 1
}
if {![regexp {capture registers (\d+), early (\d+)} $text -> captures early]} {
  puts "FAIL  clock report: no input capture register summary in $report"
  exit 1
}
if {$captures == 0} {
  puts "FAIL  clock report: no input capture registers found"
  exit 1
}
foreach line [split $text \n] {
  if {[regexp {^(mean arrival|port skew|capture )} $line]} {
    puts $line
  }
}
set failed 0
if {$outside > 0} {
  puts "FAIL  clock report: $outside of $registers port register arrivals are more than $port_skew_limit ps from the mean"
  set failed 1
}
if {$early > 0} {
  puts "FAIL  clock report: $early of $captures input capture registers are earlier at SS than their limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS  clock report: $registers port registers within $port_skew_limit ps of the mean arrival, $captures input capture registers within their limits at SS"
