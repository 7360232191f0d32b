# ============================================================================
# eco.tcl   Timing ECO round on the routed database
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/reports.tcl

set parasitics_dir build/signoff/$design/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
  set parasitics_dir $::env(ECO_PARASITICS)
}

open_stage final $stage_corners
set_dont_use $dont_use
set_stage_routing_layers
file mkdir $report_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------
set load_spef {}
foreach corner $stage_corners {
  set spef [glob -nocomplain $parasitics_dir/*${corner}*.spef]
  if {[llength $spef] != 1} {
    error "eco.tcl: expected one SPEF for corner $corner in $parasitics_dir, found [llength $spef]"
  }
  append load_spef "read_spef -corner $corner [lindex $spef 0]\n"
}
read_built_clock_constraints func $load_spef
print_slack_summary eco_start $stage_corners
step_done read_parasitics

# ----------------------------------------------------------------------------
# Snapshot of cells and nets
# ----------------------------------------------------------------------------
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_hold_all_modes
step_done repair

# Only new and resized cells move: the rest are locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
step_done legalize

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net whose pins changed or whose cells moved keeps its old wire unless
# the wire is removed, and the router would leave it open.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
  }
}
set dirty [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set dirty $name $net
    }
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco.tcl: [llength $moved] cells new, resized or moved, [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
step_done global_route

# ----------------------------------------------------------------------------
# Route, fill and views
# ----------------------------------------------------------------------------
set drc_file $report_dir/route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_file -verbose 1
}
puts "eco.tcl: [count_drc_markers $drc_file] detailed-route DRC markers"
step_done detailed_route

filler_placement $fill_cells
global_connect
check_placement -verbose
write_final_views
step_done views

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/final.spef
}
print_slack_summary eco_end $stage_corners
write_corner_timing_report $report_dir/eco_timing.txt $stage_corners
write_clock_report $report_dir/eco_clock.txt $stage_corners
write_layout_image $report_dir/eco.png
step_done reports
