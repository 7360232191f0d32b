# ============================================================================
# eco.tcl   Timing ECO round on the routed database
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/reports.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Cut resistances in ohms, the kit's own values (given in kohm in its layer
# RC script). The extraction rules carry none. The kit gives V9 no value, so
# it takes V8's, as sign-off does.
set cut_resistance {
  V1 17.2   V2 17.2   V3 17.2
  V4 11.8   V5 11.8
  V6  8.2   V7  8.2
  V8  6.3   V9  6.3
}

# Extraction rewrites every wire and drops the router's patches. It runs in
# a session of its own on a saved database, never in the one that routes.
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) database spef
  set_thread_count $threads
  read_db $database
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  exit
}

# Detailed route, in a session of its own on the database that the round
# saved after its global route (ECO_DETAIL names that stage and the stage to
# write). A route that stops with DRT-1231 lists the pins it names in
# eco_no_access.txt and exits with status 3, and the round removes those
# nets' wires and starts another session.
if {[info exists ::env(ECO_DETAIL)]} {
  lassign $::env(ECO_DETAIL) from_stage routed_stage markers_stage
  open_stage $from_stage $stage_corners
  set_stage_routing_layers
  set drc_file $report_dir/eco_drc.rpt
  set pins_file $build_dir/eco_no_access.txt
  file delete $drc_file $pins_file
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error "eco.tcl: detailed route failed: $message"
    }
    set channel [open $pins_file w]
    foreach {line pin} $pins {
      puts $channel $pin
    }
    close $channel
    puts "eco.tcl: detailed route stopped on a pin without an access point, listed in $pins_file"
    exit 3
  }
  step_done detailed_route
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_file -verbose 1
  }
  # A database with markers is kept under a name of its own, because make
  # deletes the target of a failed step.
  set markers [count_drc_markers $drc_file]
  save_stage [expr {$markers == 0 ? $routed_stage : $markers_stage}]
  step_done save
  exit
}

proc extract_database {database spef} {
  global block_dir
  set ::env(ECO_EXTRACT) [list $database $spef]
  exec openroad -no_init -exit $block_dir/eco.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT)
}

# ASAP7 has one rule set, so one SPEF serves every corner. Each corner reads
# it on its own, or the fast corner keeps the slow one's.
proc spef_loader {spef} {
  global stage_corners
  set script {}
  foreach corner $stage_corners {
    append script "read_spef -corner $corner $spef\n"
  }
  return $script
}

# ----------------------------------------------------------------------------
# Figures and summary
# ----------------------------------------------------------------------------
proc eco_figures {} {
  return [dict create \
    setup_wns   [corner_slack ss max] \
    setup_tns   [corner_tns ss max] \
    hold_wns_ss [corner_slack ss min] \
    hold_wns_ff [corner_slack ff min] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc print_eco_figures {stage figures} {
  global stage_corners
  print_slack_summary $stage $stage_corners
  puts [format "electrical %-10s max slew violations %d, max capacitance violations %d" $stage \
    [dict get $figures slew] [dict get $figures capacitance]]
}

# Setup counts as violated below the +0.3 ps of release 1.2, which a
# release must not fall under.
set eco_setup_floor 0.3

proc timing_violates {figures} {
  global eco_setup_floor
  return [expr {[dict get $figures setup_wns] < $eco_setup_floor || [dict get $figures hold_wns_ss] < 0
    || [dict get $figures hold_wns_ff] < 0}]
}

proc violates {figures} {
  return [expr {[timing_violates $figures] || [dict get $figures slew] > 0
    || [dict get $figures capacitance] > 0}]
}

# ----------------------------------------------------------------------------
# Clock rules on the routed tree
# ----------------------------------------------------------------------------
# Gated groups against the free tree at SS and FF, port registers against
# the mean arrival and input capture registers against their one-sided
# limits at SS, as the clock report judges them. Only the port registers
# start a round. In dev-6 the routed database met setup (+4.0 ps at SS)
# and hold with 69 groups outside the 5 ps window, and the round that
# trimmed them to 29 came out at -30.6 ps once its changed nets were
# routed again (+10.3 ps expected), so the group window alone is reported.
proc clock_misses {} {
  global stage_corners gate_balance_limit port_skew_limit port_early_limits
  set groups 0
  set by_corner [dict create]
  foreach corner $stage_corners {
    dict set by_corner $corner [clock_group_means clk $corner]
  }
  dict for {gate entry} [dict get $by_corner ss] {
    foreach corner $stage_corners {
      if {$gate ne "" && abs([lindex [dict get $by_corner $corner $gate] 2]) > $gate_balance_limit} {
        incr groups
        break
      }
    }
  }
  set ports 0
  set capture_limits [port_capture_limits $port_early_limits]
  dict for {pin by_corner} [clock_offsets $stage_corners] {
    dict for {corner entry} $by_corner {
      set offset [lindex $entry 1]
      if {abs($offset) > $port_skew_limit
          || ($corner eq "ss" && [dict exists $capture_limits $pin] && $offset < -[dict get $capture_limits $pin])} {
        incr ports
        break
      }
    }
  }
  puts "eco.tcl: $groups gated groups more than $gate_balance_limit ps from the free tree, $ports port registers outside their limits"
  return $ports
}

proc write_eco_summary {before after cells nets markers_before markers_after} {
  global report_dir build_dir eco_round eco_from summary_file
  set channel [open $summary_file w]
  puts $channel "Generated by flow/ouzel_stch/eco.tcl, round $eco_round, from $build_dir/$eco_from.odb"
  puts $channel ""
  puts $channel [format "%-32s %12s %12s" figure before after]
  foreach {key label} {
    setup_wns   "setup WNS ss (ps)"
    setup_tns   "setup TNS ss (ps)"
    hold_wns_ss "hold WNS ss (ps)"
    hold_wns_ff "hold WNS ff (ps)"
  } {
    puts $channel [format "%-32s %12.1f %12.1f" $label [dict get $before $key] [dict get $after $key]]
  }
  puts $channel [format "%-32s %12d %12d" "max slew violations" [dict get $before slew] [dict get $after slew]]
  puts $channel [format "%-32s %12d %12d" "max capacitance violations" \
    [dict get $before capacitance] [dict get $after capacitance]]
  puts $channel [format "%-32s %12s %12d" "cells changed" - $cells]
  puts $channel [format "%-32s %12s %12d" "nets rerouted" - $nets]
  puts $channel [format "%-32s %12d %12d" "detailed-route DRC markers" $markers_before $markers_after]
  close $channel
}

# ----------------------------------------------------------------------------
# Routed database and parasitics
# ----------------------------------------------------------------------------
# A round that leaves a violation is followed by one more on its own
# database, up to eco_rounds. The routed round loses a few ps against the
# repair on extracted parasitics, and the next round repairs that remainder.
# In dev-3 the second round's detailed route took 13 ps from a tag set gate's
# enable (+10.8 ps expected, -2.6 ps routed), so a third round may follow.
set eco_rounds 3
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
set drc_file $report_dir/eco_drc.rpt
if {$eco_round == 1} {
  set eco_from 5_2_route
  set markers_file $report_dir/route_drc.rpt
  set summary_file $report_dir/eco_summary.txt
} else {
  set eco_from 5_3_eco_round[expr {$eco_round - 1}]
  set markers_file $drc_file
  set summary_file $report_dir/eco_summary_round$eco_round.txt
}
set eco_to 5_3_eco_round$eco_round

open_stage $eco_from $stage_corners
set_dont_use $dont_use
set_stage_routing_layers
file mkdir $report_dir
set block [ord::get_db_block]
set markers_before [count_drc_markers $markers_file]
file delete $drc_file

# ECO_PARASITICS names a folder with one SPEF a corner (SS.spef or ss.spef)
if {[info exists ::env(ECO_PARASITICS)]} {
  set load_spef {}
  foreach corner $stage_corners {
    set found {}
    foreach file [glob -nocomplain -directory $::env(ECO_PARASITICS) *.spef] {
      if {[string equal -nocase [file rootname [file tail $file]] $corner]} {
        lappend found $file
      }
    }
    if {[llength $found] != 1} {
      error "eco.tcl: expected one SPEF for corner $corner in $::env(ECO_PARASITICS), found [llength $found]"
    }
    append load_spef "read_spef -corner $corner [lindex $found 0]\n"
  }
} else {
  extract_database $build_dir/$eco_from.odb $build_dir/eco_before.spef
  set load_spef [spef_loader $build_dir/eco_before.spef]
}
read_built_clock_constraints func $load_spef
set before [eco_figures]
print_eco_figures eco_before_round$eco_round $before
set misses_before [clock_misses]
step_done parasitics

if {![violates $before] && $misses_before == 0} {
  file copy -force $build_dir/$eco_from.odb $build_dir/5_3_eco.odb
  write_eco_summary $before $before 0 0 $markers_before $markers_before
  puts "eco.tcl: nothing violates, 5_3_eco.odb is $eco_from.odb unchanged"
  exit
}

# A database that meets setup, hold and the port limits gets only the
# electrical repair, with no clock trims and no timing repair, so that few
# nets are routed again. dev-6 met timing with 3 slew misses on one scan
# net, and the full round took it from +4.0 to -30.6 ps.
set timing_round [expr {[timing_violates $before] || $misses_before > 0}]
puts "eco.tcl: [expr {$timing_round ? {timing and electrical} : {electrical}}] round"

# ----------------------------------------------------------------------------
# Snapshot of cells and nets
# ----------------------------------------------------------------------------
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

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
# Clock trims
# ----------------------------------------------------------------------------
# The clock stage balances the gated groups and places the port registers
# on placement estimates, and the routed leaf wire moves them. In dev-1 the
# tag groups of lens 1 came out up to 22.4 ps late at SS, most other
# groups 5 to 21 ps early, and 12 AXI capture registers up to 1.2 ps past
# the 30 ps window. The trims swap the threshold voltage of clock cells in
# place, which keeps every wire, and they aim inside the limits by
# trim_margin. A group steps the buffers of its deepest level first, then
# each level above, then its gate when late, and then the delay cells in
# front of the gate. A step that leaves its group no closer is undone and
# the next level is tried.
set trim_margin 1.0
set trimmed [dict create]

# The tree's cells carry dont_touch, which the swap must lift.
proc step_threshold {inst direction} {
  global trimmed
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> base vt]} {
    return 0
  }
  set order [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  set index [lsearch -exact $order $vt]
  if {$index == 2} {
    return 0
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ${base}_[lindex $order [expr {$index + 1}]]]
  $inst setDoNotTouch $kept
  dict set trimmed [$inst getName] 1
  return 1
}

proc restore_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# Buffer levels below a gate, the deepest last, and the delay cells that
# feed the gate alone
proc gate_levels {gate} {
  set inst   [[ord::get_db_block] findInst $gate]
  set levels {}
  set nets   [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set level {}
    set next  {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$sink getMaster] getName]]} {
          lappend level $sink
          lappend next [[$sink findITerm Y] getNet]
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $next
  }
  set front {}
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getITerms]] == 2 && [set driver [$net getFirstOutput]] ne "NULL"
         && [string match gate_delay* [[$driver getInst] getName]]} {
    lappend front [list [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [lreverse $levels] $front]
}

proc group_errors {} {
  global stage_corners
  set errors [dict create]
  foreach corner $stage_corners {
    dict for {gate entry} [clock_group_means clk $corner] {
      if {$gate ne ""} {
        dict lappend errors $gate [lindex $entry 2]
      }
    }
  }
  return $errors
}

set group_step [dict create]
set group_target [expr {$gate_balance_limit - $trim_margin}]
for {set pass 1} {$timing_round && $pass <= 8} {incr pass} {
  set errors [group_errors]
  set undo [dict create]
  dict for {gate offsets} $errors {
    set early [expr {[tcl::mathfunc::min {*}$offsets] < -$group_target}]
    set late  [expr {[tcl::mathfunc::max {*}$offsets] > $group_target}]
    if {$early == $late} {
      continue
    }
    lassign [gate_levels $gate] levels front
    set inst [[ord::get_db_block] findInst $gate]
    set candidates [concat $levels [expr {$late ? [concat [list [list $inst]] $front] : $front}]]
    set direction  [expr {$late ? "faster" : "slower"}]
    set step [expr {[dict exists $group_step $gate] ? [dict get $group_step $gate] : 0}]
    for {} {$step < [llength $candidates]} {incr step} {
      set saved [lmap cell [lindex $candidates $step] {list $cell [[$cell getMaster] getName]}]
      set moved 0
      foreach cell [lindex $candidates $step] {
        incr moved [step_threshold $cell $direction]
      }
      if {$moved > 0} {
        dict set undo $gate $saved
        break
      }
    }
    dict set group_step $gate $step
  }
  if {[dict size $undo] == 0} {
    break
  }
  set after_errors [group_errors]
  set kept 0
  dict for {gate saved} $undo {
    set worst_before [tcl::mathfunc::max {*}[lmap offset [dict get $errors $gate] {expr {abs($offset)}}]]
    set worst_after  [tcl::mathfunc::max {*}[lmap offset [dict get $after_errors $gate] {expr {abs($offset)}}]]
    if {$worst_after < $worst_before - 0.2} {
      incr kept
      continue
    }
    foreach entry $saved {
      restore_master {*}$entry
    }
    dict incr group_step $gate
  }
  puts "eco.tcl: group trim pass $pass, [dict size $undo] groups stepped, $kept kept"
}

# A group whose own cells are used up steps a cell above its gate, the
# lowest one whose every sink is a gate, none of a group outside the
# window on the other side. The step stays when the gates' total excess
# over the window falls. The tag groups of lens 1 hang in this way under shared
# delay cells. Their gates then move with their registers, and the enable
# paths that this shortens are left to the repair below.
proc shared_sinks {inst} {
  set gates {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink   [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates [$sink getName]
      } else {
        return {}
      }
    }
  }
  return $gates
}

set blocked [dict create]
for {set pass 1} {$timing_round && $pass <= 6} {incr pass} {
  set errors [group_errors]
  set side [dict create]
  dict for {gate offsets} $errors {
    if {[tcl::mathfunc::min {*}$offsets] > $group_target} {
      dict set side $gate faster
    } elseif {[tcl::mathfunc::max {*}$offsets] < -$group_target} {
      dict set side $gate slower
    }
  }
  set stepped [dict create]
  dict for {gate direction} $side {
    set net [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set upper [$driver getInst]
      if {![string match BUF* [[$upper getMaster] getName]]} {
        break
      }
      set name [$upper getName]
      set gates [shared_sinks $upper]
      if {[llength $gates] < 2 || [llength [lmap other $gates {
            expr {[dict exists $side $other] && [dict get $side $other] ne $direction ? $other : [continue]}}]] > 0} {
        break
      }
      if {![dict exists $blocked $name] && ![dict exists $stepped $name]} {
        set master [[$upper getMaster] getName]
        if {[step_threshold $upper $direction]} {
          dict set stepped $name [list $upper $master $gates]
          break
        }
      }
      if {[dict exists $stepped $name]} {
        break
      }
      set net [[$upper findITerm A] getNet]
    }
  }
  if {[dict size $stepped] == 0} {
    break
  }
  set after_errors [group_errors]
  set kept 0
  dict for {name entry} $stepped {
    lassign $entry upper master gates
    set excess_before 0.0
    set excess_after  0.0
    foreach gate $gates {
      foreach offset [dict get $errors $gate] {
        set excess_before [expr {$excess_before + max(0.0, abs($offset) - $group_target)}]
      }
      foreach offset [dict get $after_errors $gate] {
        set excess_after [expr {$excess_after + max(0.0, abs($offset) - $group_target)}]
      }
    }
    if {$excess_after < $excess_before - 0.2} {
      incr kept
    } else {
      restore_master $upper $master
      dict set blocked $name 1
    }
  }
  puts "eco.tcl: shared trim pass $pass, [dict size $stepped] cells above gates stepped, $kept kept"
}

# Port registers past the window take a faster driver, and early ones or
# capture registers under their limit a slower one.
set port_pins [port_register_pins]
set capture_limits [port_capture_limits $port_early_limits]
set port_target [expr {$port_skew_limit - $port_skew_margin}]
for {set pass 1} {$timing_round && $pass <= 4} {incr pass} {
  set faster [dict create]
  set slower [dict create]
  dict for {pin by_corner} [clock_offsets $stage_corners $port_pins] {
    dict for {corner entry} $by_corner {
      set offset [lindex $entry 1]
      set floor  -$port_target
      if {$corner eq "ss" && [dict exists $capture_limits $pin]} {
        set floor [expr {$port_skew_margin - [dict get $capture_limits $pin]}]
      }
      set driver [[[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput] getInst]
      if {$offset > $port_target} {
        dict set faster [$driver getName] $driver
      } elseif {$offset < $floor} {
        dict set slower [$driver getName] $driver
      }
    }
  }
  set stepped 0
  dict for {name driver} $faster {
    if {![dict exists $slower $name]} {
      incr stepped [step_threshold $driver faster]
    }
  }
  dict for {name driver} $slower {
    if {![dict exists $faster $name]} {
      incr stepped [step_threshold $driver slower]
    }
  }
  puts "eco.tcl: port trim pass $pass, [dict size $faster] late and [dict size $slower] early drivers, $stepped stepped"
  if {$stepped == 0} {
    break
  }
}
puts "eco.tcl: [dict size $trimmed] clock cells trimmed"
clock_misses
step_done clock_trim

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repair keeps the extracted parasitics of every net it does not
# rewire, and estimates no wire on a pin that it adds to a net, a limit of
# the installed resizer on a routed database (OpenROAD issue "RSZ: extract
# parasitics for repair timing and repair design inside rsz code"). So the
# setup repair only swaps threshold voltages, sizes cells and swaps pins.
# In full-6 a clone hung on net4862 saw no wire and the round went from
# -11.4 to -30.3 ps. Steiner estimates of the changed nets did no better in
# full-7, where a clone on the same net left a 234 ps stage once routed.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Rerouting the changed nets moves slack by a few ps: in full-3 the repair
# reached +1.7 ps on the extracted parasitics and the routed round -2.7 ps
# (u_cache0.cache_d_p11[12] to u_bilinear.bilinear_b1_bot[18]). The margin
# is kept here and not in setup.tcl, which every stage reads.
set eco_setup_margin 10
if {$timing_round} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_hold_all_modes
}
step_done repair

# Unchanged cells stay locked while the placer runs, and only new and
# resized cells move. They keep one free site from every neighbour, as in
# the other stages, which keeps them off the neighbours' access vias.
set_placement_padding -global -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && ([lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] || [dict exists $trimmed $name])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New cells come without supply connections. In closure-1 the router saw
# their 222 VDD and VSS pins floating under the M1 rails.
global_connect
step_done legalize

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net whose pins changed or whose cells moved keeps its old wire unless
# the wire is removed, and the router would leave it open.
# A cell swapped to another threshold voltage in place keeps its wires
# when both masters draw the same pins and the same routing obstructions,
# as the kit's R, L and SL masters of one cell do.
proc box_shape {box} {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc master_shapes {name} {
  global master_shape_cache
  if {![info exists master_shape_cache($name)]} {
    set master [[ord::get_db] findMaster $name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [box_shape $box]]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
        lappend shapes [list OBS [box_shape $box]]
      }
    }
    set master_shape_cache($name) [lsort $shapes]
  }
  return $master_shape_cache($name)
}

set changed {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend changed $inst
    lappend rewired $inst
    continue
  }
  lassign [dict get $cells_before $name] master_before location_before
  if {$location_before ne [$inst getLocation]} {
    lappend changed $inst
    lappend rewired $inst
  } elseif {$master_before ne $master} {
    lappend changed $inst
    if {[master_shapes $master_before] ne [master_shapes $master]} {
      lappend rewired $inst
    }
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set dirty [dict create]
foreach inst $rewired {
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

# ----------------------------------------------------------------------------
# Kept wires cut at a pin
# ----------------------------------------------------------------------------
# A kept wire that reaches a pin without a via and ends on a gcell edge
# inside it was cut there by a worker of the first route. The router keeps
# such a wire through its first three passes, and the worker of the ECO
# route with the same edge finds the pin but none of its access points and
# stops with DRT-1231, as on u_rotate.rotate_desc_odd_c[41]_reg/SI at
# x = 53.010 um in closure-1. These wires are removed as well.
set grid [$block getGCellGrid]
set gcell_x [dict create]
set gcell_y [dict create]
foreach x [$grid getGridX] { dict set gcell_x $x 1 }
foreach y [$grid getGridY] { dict set gcell_y $y 1 }

proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# Segment ends on a gcell edge and via centres, M1 and M2 only
proc low_wire_points {wire} {
  global gcell_x gcell_y
  set path   [odb::new_dbWirePath]
  set piece  [odb::new_dbWirePathShape]
  set walker [odb::new_dbWirePathItr]
  set ends {}
  set vias {}
  odb::dbWirePathItr_begin $walker $wire
  while {[odb::dbWirePathItr_getNextPath $walker $path]} {
    while {[odb::dbWirePathItr_getNextShape $walker $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ni {M1 M2}} {
          continue
        }
        lappend vias [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      } else {
        if {[[$shape getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
        if {$x1 - $x0 >= $y1 - $y0} {
          set y [expr {$y0 + $half}]
          foreach x [list $x0 $x1 [expr {$x0 + $half}] [expr {$x1 - $half}]] {
            if {[dict exists $gcell_x $x]} {
              lappend ends $x $y
            }
          }
        } else {
          set x [expr {$x0 + $half}]
          foreach y [list $y0 $y1 [expr {$y0 + $half}] [expr {$y1 - $half}]] {
            if {[dict exists $gcell_y $y]} {
              lappend ends $x $y
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  return [list $ends $vias]
}

set cut_at_pins 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $dirty [$net getName]]} {
    continue
  }
  lassign [low_wire_points $wire] ends vias
  if {[llength $ends] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set cut 0
    foreach {x y} $ends {
      set cut [expr {$cut || [inside $x $y $box]}]
    }
    set reached 0
    foreach {x y} $vias {
      set reached [expr {$reached || [inside $x $y $box]}]
    }
    if {$cut && !$reached} {
      dict set dirty [$net getName] $net
      incr cut_at_pins
      puts "eco.tcl: wire of [$net getName] ends on a gcell edge inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName], removed"
      break
    }
  }
}

dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set cells_changed [expr {[llength $changed] + $removed}]
puts "eco.tcl: $cells_changed cells new, resized, moved or removed, [dict size $dirty] nets to route again\
  ($cut_at_pins of them cut at a pin)"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
# expected figures, for comparison with the routed ones
print_slack_summary eco_expected_round$eco_round $stage_corners
step_done global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The route runs in sessions of its own (ECO_DETAIL above) on the database
# saved here, which holds the global route's guides. Should DRT-1231 stop
# it on a pin of a kept net, that net's wire is removed from this session's
# database, the database is saved again and a new session routes it. In
# full-11 the route stopped on u_hold.hold_copy[39]_reg/SE in its third
# pass, and the route that followed in the same session started from the
# first one's 562 markers and kept them through 35 passes. The netlist does
# not change in the route, so the figures below read the routed database's
# parasitics in this session.
set grt_stage 5_3_eco_round${eco_round}_grt
set pins_file $build_dir/eco_no_access.txt
for {set attempt 1} {1} {incr attempt} {
  save_stage $grt_stage
  file delete $pins_file
  set ::env(ECO_DETAIL) [list $grt_stage $eco_to 5_3_eco_markers]
  set failed [catch {exec openroad -no_init -exit $block_dir/eco.tcl >@ stdout 2>@ stderr} message]
  unset ::env(ECO_DETAIL)
  if {!$failed} {
    break
  }
  if {![file exists $pins_file] || $attempt == 3} {
    error "eco.tcl: detailed route failed in attempt $attempt: $message"
  }
  set channel [open $pins_file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"} {
      error "eco.tcl: DRT-1231 names pin $pin, which the database does not hold"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set dirty [$net getName] $net
    puts "eco.tcl: no access point on $pin, wire of [$net getName] removed, route attempt [expr {$attempt + 1}] follows"
  }
}
file delete $build_dir/$grt_stage.odb
step_done detailed_route

set markers_after [count_drc_markers $drc_file]
puts "eco.tcl: [dict size $dirty] nets rerouted, $markers_after detailed-route DRC markers in $drc_file"
set saved_stage [expr {$markers_after == 0 ? $eco_to : "5_3_eco_markers"}]
if {![file exists $build_dir/$saved_stage.odb]} {
  error "eco.tcl: the detailed route wrote no $saved_stage.odb"
}

# ----------------------------------------------------------------------------
# Figures after the round
# ----------------------------------------------------------------------------
extract_database $build_dir/$saved_stage.odb $build_dir/eco_after.spef
uplevel #0 [spef_loader $build_dir/eco_after.spef]
set after [eco_figures]
print_eco_figures eco_after_round$eco_round $after
write_eco_summary $before $after $cells_changed [dict size $dirty] $markers_before $markers_after
write_corner_timing_report $report_dir/eco_timing.txt $stage_corners
step_done reports

if {$markers_after > 0} {
  error "eco.tcl: detailed routing left $markers_after DRC markers, see $drc_file and $saved_stage.odb"
}

# The next round runs in a session of its own, started by make once this
# one has ended, because a round's detailed route held 28 GB in full-5 and
# two of them do not fit in this machine's memory.
if {([violates $after] || [clock_misses] > 0) && $eco_round < $eco_rounds} {
  puts "eco.tcl: round $eco_round leaves a violation, round [expr {$eco_round + 1}] follows on $eco_to.odb"
} else {
  file copy -force $build_dir/$eco_to.odb $build_dir/5_3_eco.odb
  puts "eco.tcl: 5_3_eco.odb is $eco_to.odb"
}
