# ============================================================================
# clock_arrival.tcl   Block clock arrival figures beside the views
# ============================================================================
# usage: tclsh flow/scripts/clock_arrival.tcl REPORT OUTPUT RUN

if {[llength $argv] != 3} {
  error "usage: clock_arrival.tcl REPORT OUTPUT RUN"
}
lassign $argv report output run

set handle [open $report]
set text [read $handle]
close $handle

# Every clock of every mode at every corner, or nothing is written
set lines {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    foreach clock {clk apb_clk} {
      set key clock_arrival_${clock}_${mode}_${corner}_ns
      if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> value]} {
        error "clock_arrival.tcl: $report has no figure $key"
      }
      lappend lines [format {  "%s": %.6f} $key $value]
    }
  }
}

set handle [open $output w]
puts $handle "\{"
puts $handle "  \"generated\": \"make views-clock from the sign-off report of ouzel_stch, run $run\","
puts $handle [join $lines ",\n"]
puts $handle "\}"
close $handle
puts "clock_arrival.tcl: [llength $lines] figures of run $run in $output"
