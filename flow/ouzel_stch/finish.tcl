# ============================================================================
# finish.tcl   Fill, final checks and views of ouzel_stch
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/reports.tcl

set source_stage 5_2_route
if {[info exists ::env(FINISH_FROM)]} {
  set source_stage $::env(FINISH_FROM)
}
open_stage $source_stage $stage_corners
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Plain fillers only, in every flavour so that each implant row is closed.
# Decap cells placed after routing can break spacing to the wires beside
# them.
filler_placement $fill_cells

# global_connect leaves a dont-touch cell as it is, and the clock tree's
# cells are dont-touch from the clock stage on, so the mark is lifted while
# the supplies are tied. In full-14 their 2,518 supply pins were left on no
# net.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "finish.tcl: $loose supply pins are on no net"
}
puts "finish.tcl: supplies tied, [llength $kept] dont-touch cells among them"
step_done fill

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
utl::teeFileBegin $report_dir/final_checks.txt
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.txt]
# an ECO round that routed leaves its own report
set drc_report $report_dir/route_drc.rpt
if {$source_stage eq "5_3_eco" && [file exists $report_dir/eco_drc.rpt]} {
  set drc_report $report_dir/eco_drc.rpt
}
set drc_markers  [count_drc_markers $drc_report]
puts [format "final check %-24s %d" "antenna violations" $antenna_nets]
puts [format "final check %-24s %d" "detailed-route DRC" $drc_markers]
utl::teeFileEnd
step_done checks

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# A net named like an instance leaves the netlist and the SPEF ambiguous
# to their readers, so such a database stops here.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "finish.tcl: [llength $clashes] nets share an instance's name, first [lrange $clashes 0 4]"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_final_views
step_done views

# ASAP7 ships one extraction rule set, so one SPEF serves both corners.
# Each corner reads it on its own, or the fast corner keeps the slow one's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
set load_spef {}
foreach corner $stage_corners {
  append load_spef "read_spef -corner $corner $build_dir/final.spef\n"
}
read_built_clock_constraints func $load_spef
step_done extraction

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
print_slack_summary final $stage_corners
write_corner_timing_report $report_dir/final_timing.txt $stage_corners
write_clock_report $report_dir/final_clock.txt $stage_corners
report_design_area
write_layout_image $report_dir/final.png
step_done reports
