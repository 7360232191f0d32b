# ============================================================================
# stage_table.tcl   Worst path of each pipeline stage at the slow corner
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl

set stage_db $build_dir/3_place.odb
if {[info exists ::env(STAGE_DB)]} {
  set stage_db $::env(STAGE_DB)
}
if {![file exists $stage_db]} {
  puts "FAIL  stage table: $stage_db is missing"
  exit 1
}

# ----------------------------------------------------------------------------
# Stages in pipeline order
# ----------------------------------------------------------------------------
# A register belongs to the stage named after its unit at the start of its
# own name (project_p3_acc). Stages marked 1 are arithmetic and must reach
# the floor; SRAM captures, queues and control are listed without one.
set period 889.0
set floor  0.55
set stages {
  desc_d      0   issue_i1    1   sine_i2     1   sine_i3     1
  rotate_r1   1   rotate_r2   1   seam_w1     0   seam_w2     0
  seam_w3     1   passq_q     0   project_p1  1   project_p2  1
  project_p3  1   project_p4  1   project_p5  1   project_p6  1
  project_p7  1   project_p8  1   project_p9  1   project_x1  1
  project_x2  1   cache_t     0   cache_d     0   bilinear_b1 1
  bilinear_b2 1   blend_s     1   out_o       0
}
set units {desc issue sine rotate seam passq project cache fill hold bilinear blend out}

start_session
read_db $stage_db
read_corner_libraries ss
source $layer_rc
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# A routed database is timed with its extracted parasitics, read before
# the SDC so that the port budgets count from the propagated tree.
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL  stage table: $::env(SPEF) is missing"
    exit 1
  }
  read_spef $::env(SPEF)
  read_constraints func
} else {
  read_constraints func
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Registers by stage
# ----------------------------------------------------------------------------
set pattern "^([join $units |])_(\[a-z\]\[0-9\]*)_"

# item registers between units keep the names of the interface
set interfaces {
  {^u_project\.x2_}    project_x2
  {^u_cache[01]\.d_}   cache_d
}
set members [dict create]
foreach cell [get_cells *] {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set leaf [lindex [split $name ./] end]
  set group ""
  if {[regexp $pattern $leaf -> unit stage]} {
    set group ${unit}_$stage
  }
  foreach {item stage} $interfaces {
    if {[regexp $item $name]} {
      set group $stage
    }
  }
  if {$group eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict lappend members $group $pin
    }
  }
}
if {[dict size $members] == 0} {
  puts "FAIL  stage table: no register in $stage_db carries a stage name"
  exit 1
}

set order {}
foreach {stage arithmetic} $stages {
  lappend order $stage
}
foreach stage [lsort [dict keys $members]] {
  if {$stage ni $order} {
    lappend order $stage
    lappend stages $stage 0
  }
}

# ----------------------------------------------------------------------------
# Worst register-to-register path into each stage
# ----------------------------------------------------------------------------
set launch [all_registers -clock_pins]
set lines {}
set misses 0
lappend lines [format "%-13s %5s %9s %7s %9s  %s" stage regs "delay ps" share "slack ps" "worst path"]
foreach stage $order {
  if {![dict exists $members $stage]} {
    lappend lines [format "%-13s %5s %9s %7s %9s  %s" $stage 0 - - - "no registers"]
    continue
  }
  set pins [dict get $members $stage]
  set ends [find_timing_paths -from $launch -to $pins -path_delay max \
    -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    lappend lines [format "%-13s %5d %9s %7s %9s  %s" $stage [llength $pins] - - - "no register-to-register path"]
    continue
  }
  set worst_delay -1.0
  set worst_slack 1e9
  foreach end $ends {
    # With the tree built the share counts from the launch clock arrival,
    # which is the capture clock delay plus the path's clock skew.
    set launch_arrival [expr {[sta::time_sta_ui [$end source_clk_latency]] \
      + [sta::time_sta_ui [$end target_clk_delay]] + [sta::time_sta_ui [$end clk_skew]]}]
    set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch_arrival}]
    set slack [sta::time_sta_ui [$end slack]]
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst_path "[get_full_name [get_property $end startpoint]] -> [get_full_name [$end pin]]"
    }
    set worst_slack [expr {min($worst_slack, $slack)}]
  }
  set share [expr {$worst_delay / $period}]
  set mark ""
  if {[dict get $stages $stage] && $share < $floor} {
    set mark "  below the floor"
    incr misses
  }
  if {$worst_slack < 0} {
    append mark "  failing setup"
    incr misses
  }
  lappend lines [format "%-13s %5d %9.1f %6.1f%% %9.1f  %s%s" $stage [llength $pins] $worst_delay \
    [expr {100.0 * $share}] $worst_slack $worst_path $mark]
}

file mkdir $report_dir
set handle [open $report_dir/stage_table.txt w]
puts $handle "# stage_table.txt, generated by flow/scripts/stage_table.tcl from [file tail $stage_db]"
puts $handle "# share = D-pin arrival less launch clock arrival over $period ps, floor [expr {100 * $floor}]% on arithmetic stages"
foreach line $lines {
  puts $handle $line
  puts $line
}
close $handle

if {$misses > 0} {
  puts "FAIL  stage table: $misses stage figures miss the floor or setup"
  exit 1
}
puts "PASS  stage table: every arithmetic stage at or above [expr {100 * $floor}]% with setup met"
