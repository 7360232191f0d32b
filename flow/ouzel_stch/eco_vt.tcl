# ============================================================================
# eco_vt.tcl   Last setup misses closed by threshold swaps
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/reports.tcl

# ----------------------------------------------------------------------------
# Routed database of the last round
# ----------------------------------------------------------------------------
# The last round's detailed route can take back part of its repair: in
# dev-3 the rounds expected +10.8 and +11.1 ps at the enable of a tag set
# gate, and the routed rounds gave -2.6 and -0.2 ps. This step swaps logic
# cells of each missing path to a faster threshold voltage in place. The
# kit's R, L and SL masters of a cell draw the same pins and obstructions,
# so every wire stays and the round's extracted parasitics stay valid.
set spef_file $build_dir/eco_after.spef
if {![file exists $spef_file]} {
  error "eco_vt.tcl: $spef_file is missing, run the ECO rounds first"
}
open_stage 5_3_eco $stage_corners
set load_spef {}
foreach corner $stage_corners {
  append load_spef "read_spef -corner $corner $spef_file\n"
}
read_built_clock_constraints func $load_spef
print_slack_summary eco_vt_before $stage_corners

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# Setup is taken to the target at SS. A swap that brings hold at SS or FF
# under its floor, the lower of 5 ps and the slack before the step, is
# undone, and that cell is not tried again.
set vt_setup_target 3.0
set vt_hold_floor 5.0
set vt_most_swaps 60

proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base vt]} {
    return ""
  }
  set next [expr {$vt eq "R" ? "L" : "SL"}]
  return ${base}_$next
}

proc hold_worst {} {
  return [expr {min([corner_slack ss min], [corner_slack ff min])}]
}

# Combinational cells of the worst SS setup path, longest stage first
proc path_candidates {tried} {
  set ends [find_timing_paths -path_delay max -scenes [sta::find_scene ss] \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "eco_vt.tcl: no setup path at SS"
  }
  set stages {}
  set previous {}
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {} && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![$inst isDoNotTouch] && ![dict exists $tried [$inst getName]]
          && [faster_master $master] ne ""
          && ![[$inst getMaster] isSequential]} {
        lappend stages [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

set hold_floor [expr {min($vt_hold_floor, [hold_worst])}]
set tried [dict create]
set swaps {}
while {[corner_slack ss max] < $vt_setup_target && [llength $swaps] < $vt_most_swaps} {
  set candidates [path_candidates $tried]
  if {[llength $candidates] == 0} {
    break
  }
  set inst [lindex $candidates 0 1]
  set master [[$inst getMaster] getName]
  set slack_before [corner_slack ss max]
  dict set tried [$inst getName] 1
  $inst swapMaster [[ord::get_db] findMaster [faster_master $master]]
  if {[hold_worst] < $hold_floor || [corner_slack ss max] < $slack_before} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    continue
  }
  lappend swaps [list [$inst getName] $master [[$inst getMaster] getName]]
  puts [format "eco_vt.tcl: %-40s %-22s -> %-22s setup %6.1f ps" [$inst getName] $master \
    [[$inst getMaster] getName] [corner_slack ss max]]
}
puts "eco_vt.tcl: [llength $swaps] cells swapped"
print_slack_summary eco_vt_after $stage_corners

if {[corner_slack ss max] < 0} {
  error "eco_vt.tcl: setup at SS stays at [format %.1f [corner_slack ss max]] ps after [llength $swaps] swaps"
}
if {[llength $swaps] > 0} {
  save_stage 5_3_eco
}
