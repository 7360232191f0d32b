# ============================================================================
# clock.tcl   Clock tree and post-tree timing repair of ouzel_stch
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/geometry.tcl
source flow/lib/reports.tcl

set flow_start tree
if {[info exists ::env(FLOW_START)]} {
  set flow_start $::env(FLOW_START)
}
file mkdir $report_dir

if {$flow_start eq "tree"} {

  open_stage 3_place $stage_corners
  read_constraints func
  set_dont_use $dont_use
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # SRAM clock pins
  # --------------------------------------------------------------------------
  # The tree builder would give the SRAMs a macro tree of their own, clocked
  # well ahead of the flops. Their clock pins come off the net here and go
  # back on the register tree once it is built.
  set sram_clocks {}
  foreach inst [find_macros] {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [[$pin getNet] getName]
    $pin disconnect
  }
  puts "clock.tcl: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

  # --------------------------------------------------------------------------
  # Clock tree
  # --------------------------------------------------------------------------
  # The kit's clock wire estimate (51 ohm/um) is well above the M5 that the
  # tree is routed on, which would oversize the tree.
  set_wire_rc -clock -layer $clock_wire_layer
  repair_clock_inverters

  # Dummy loads are left out. With two corners loaded the builder picks the
  # dummy cell from the fast Liberty and stops with CTS-0118.
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list $clock_buffers -root_buf $clock_root_buffer
  step_done clock_tree

  # --------------------------------------------------------------------------
  # Registers on upper tree nets
  # --------------------------------------------------------------------------
  # The builder can leave a register on a net that otherwise drives only
  # clock buffers. In full-7 u_cache0.cache_d_p00[5]_reg hung on the first
  # level of u_cache0.d_clk beside 15 leaf buffers, 31 um from the BUFx16f
  # that drives them, and its clock pin read 76.9 ps of slew at TT against
  # 60 ps after routing. Such a register moves to the nearest buffer on the
  # same net that drives registers itself, which gives it the depth of its
  # siblings and a leaf net's slew. Clock gates on upper nets stay put.
  proc drives_registers {net} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  proc lower_stray_registers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set leaves {}
      set strays {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [drives_registers $output]} {
            lappend leaves $inst $output
          }
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend strays $iterm
        }
      }
      if {[llength $leaves] == 0} {
        continue
      }
      foreach iterm $strays {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach {leaf output} $leaves {
          lassign [$leaf getLocation] leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $output
            set best_leaf $leaf
            set best_distance $distance
          }
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "clock.tcl: %-40s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
          [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      }
    }
    return $moved
  }
  puts "clock.tcl: [lower_stray_registers] registers moved off upper tree nets"
  step_done stray_registers

  # --------------------------------------------------------------------------
  # SRAMs on the register tree
  # --------------------------------------------------------------------------
  # Each SRAM gets a buffer of its own, driven from the net that feeds the
  # nearest register leaf. Its clock pin then arrives with the leaf's flops,
  # and its large pin load stays off the leaf, which keeps the slew sharp.
  proc register_leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend leaves {*}[register_leaf_nets [$output getNet]]
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
    return $leaves
  }

  proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set dbu [$block getDbUnitsPerMicron]
  foreach {inst net_name} $sram_clocks {
    set pin    [$inst findITerm clk]
    set leaves [register_leaf_nets [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
      error "clock.tcl: $net_name has no register leaf for [$inst getName]"
    }
    lassign [box_center [$pin getBBox]] pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [box_center [[[$leaf getFirstOutput] getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $pin connect $feed
    set box [$inst getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -3.0 : 3.0}]
    set location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins [$inst getName]/clk] \
      -location $location -buffer_name sram_clock -net_name sram_clock_net
    puts [format "clock.tcl: %-40s fed from %-32s beside leaf %.1f um away" [$inst getName] [$feed getName] \
      [expr {$best_distance / double($dbu)}]]
  }
  step_done sram_clocks

  set_placement_padding -global -left 1 -right 1
  detailed_placement
  save_stage 4_1_tree
  step_done legalize_tree

} else {

  open_stage 4_1_tree $stage_corners
  set_dont_use $dont_use
  set_wire_rc -clock -layer $clock_wire_layer
  set_placement_padding -global -left 1 -right 1
}

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------
read_built_clock_constraints func {estimate_parasitics -placement}
print_slack_summary tree $stage_corners

# ----------------------------------------------------------------------------
# Slow leaves
# ----------------------------------------------------------------------------
# Sign-off holds clock pins to 60 ps of slew at TT. In full-2 the leaves of
# the tile cache's T group, spread along the pin channel, reached 73 ps
# there, and the placement estimate at SS read the same 72 ps, with the
# strongest buffer already driving them. Such a leaf is split: a copy of its
# buffer on the same input net takes the sinks on the far side of the
# leaf's centre, so that both halves keep the depth of the tree. A gate
# that drives its registers directly is copied the same way. In closure-1
# leaves estimated at up to 50 ps here reached 61.0 ps at TT after routing,
# so the target keeps 10 ps for the routed wires below the 50 ps that
# passed.
set leaf_slew_target 40.0

proc sink_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max_rise]
}

proc split_slow_leaves {target} {
  set block [ord::get_db_block]
  set splits 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lappend sinks $iterm
      set worst [expr {max($worst, [sink_slew $iterm])}]
    }
    if {[llength $sinks] < 4 || $worst <= $target} {
      continue
    }

    # split along the longer side of the sinks' box
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set far [lrange $points [expr {[llength $points] / 2}] end]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set near_mean [expr {[tcl::mathop::+ {*}[lmap point [lrange $points 0 [expr {[llength $points] / 2 - 1}]] {lindex $point $axis}]] / double([llength $points] / 2)}]
    set far_mean  [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point $axis}]] / double([llength $far])}]
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    if {abs($far_mean - $driver_at) < abs($near_mean - $driver_at)} {
      set far [lrange $points 0 [expr {[llength $points] / 2 - 1}]]
    }

    set index  [incr ::leaf_splits]
    set copy   [odb::dbInst_create $block [[$driver getInst] getMaster] leaf_split_$index]
    set output [odb::dbNet_create $block leaf_split_net_$index]
    $output setSigType CLOCK
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    set copy_x [expr {int([tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / double([llength $far]))}]
    set copy_y [expr {int([tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far]))}]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    foreach point $far {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "clock.tcl: leaf %-50s %3d sinks at %.1f ps, %d moved to %s" \
      [$net getName] [llength $sinks] $worst [llength $far] [$copy getName]]
    incr splits
  }
  return $splits
}

set leaf_splits 0
for {set round 1} {$round <= 3} {incr round} {
  set splits [split_slow_leaves $leaf_slew_target]
  puts "clock.tcl: slow-leaf round $round, $splits leaves split"
  if {$splits == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
step_done slow_leaves

# ----------------------------------------------------------------------------
# Gated groups against the free tree
# ----------------------------------------------------------------------------
# The tree builder leaves the larger gated groups 20 to 40 ps ahead of the
# free branches. That skew costs hold buffers along the scan chains and
# setup at the clock gate enables, so each early group gets buffers in
# front of its clock gate until its mean is within a few ps of the free
# tree's. insert_buffer crashes (signal 11) unless it is given names.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

for {set round 1} {$round <= 4} {incr round} {
  lassign [::clock_arrival::measure clk] name latencies means
  set groups [dict create]
  dict for {pin by_corner} $latencies {
    dict lappend groups [clock_gate_of [sta::sta_to_db_pin $pin]] [expr {1e12 * [dict get $by_corner ss]}]
  }
  set free [dict get $groups ""]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set early {}
  dict for {gate arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$gate ne "" && $mean < $free_mean - $gate_balance_limit} {
      lappend early $gate
    }
  }
  puts [format "clock.tcl: balance round %d, free tree mean %.1f ps, %d of %d gated groups early" \
    $round $free_mean [llength $early] [expr {[dict size $groups] - 1}]]
  if {[llength $early] == 0} {
    break
  }
  foreach gate $early {
    set pin [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $gate]/CLK]
    insert_buffer -buffer_cell $skew_buffer -load_pins $pin -buffer_name gate_delay -net_name gate_delay_net
  }
  estimate_parasitics -placement
}
step_done gate_balance

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# A port register that the tree still clocks early gets a buffer in front
# of its clock pin. One clocked late moves, once, to the net that feeds its
# leaf buffer. That loads the upper net, so it serves only a few registers.
proc move_up_clock_pin {pin_name} {
  set iterm  [sta::sta_to_db_pin [get_pins $pin_name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  $iterm disconnect
  $iterm connect [[[$driver getInst] findITerm A] getNet]
  return 1
}

set port_pins [port_register_pins]
set moved_up  {}
for {set round 1} {$round <= 3} {incr round} {
  set early [dict create]
  set late  [dict create]
  dict for {pin by_corner} [clock_offsets $stage_corners $port_pins] {
    dict for {corner entry} $by_corner {
      set offset [lindex $entry 1]
      if {$offset < -$port_skew_limit} {
        dict set early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin 1
      } elseif {$offset > $port_skew_limit && $pin ni $moved_up} {
        dict set late $pin 1
      }
    }
  }
  if {[dict size $early] == 0 && ([dict size $late] == 0 || [dict size $late] > $late_port_limit)} {
    break
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell $skew_buffer -load_pins [dict keys $pins] -buffer_name port_delay -net_name port_delay_net
  }
  if {[dict size $late] <= $late_port_limit} {
    foreach pin [dict keys $late] {
      if {[move_up_clock_pin $pin]} {
        lappend moved_up $pin
      }
    }
  }
  estimate_parasitics -placement
  puts "clock.tcl: skew round $round, buffers on [dict size $early] leaf nets, [llength $moved_up] late registers moved up"
}
detailed_placement
estimate_parasitics -placement
step_done port_skew

# the tree alone, for trials of its settings
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "tree"} {
  write_clock_report $report_dir/tree_clock.txt $stage_corners
  exit
}

# ----------------------------------------------------------------------------
# Clock gates on slow enables
# ----------------------------------------------------------------------------
# A gate's enable is checked against the gate's own clock pin, which the
# tree reaches 100 to 150 ps ahead of the registers that launch the enable.
# In full-13 the enables of the tile caches' tag set gates failed by up to
# 44 ps after the global route. The RVT gate needs 57 to 67 ps of setup at
# SS there, and the SLVT gate of the same drive 34 to 49 ps, so a gate whose
# enable has less slack than the stage's margin takes the SLVT cell. The
# repair cannot do this itself, because no clock gate may be chosen as a
# replacement cell.
set slvt_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+_ASAP7_75t)_(L|R)$} $master -> base]} {
    continue
  }
  set enable [sta::find_pin "[$inst getName]/ENA"]
  set slack  [get_property $enable slack_max]
  if {[string is double -strict $slack] && $slack < $cts_setup_margin} {
    replace_cell [get_cells -of_objects $enable] ${base}_SL
    incr slvt_gates
  }
}
estimate_parasitics -placement
puts "clock.tcl: $slvt_gates clock gates on slow enables take the SLVT cell"

# ----------------------------------------------------------------------------
# Tree out of the repair
# ----------------------------------------------------------------------------
# The setup repair also swaps the threshold voltage of clock buffers. In
# full-13 it took 28 buffers of the built tree to SLVT, which brought the
# tag set clock gates of lens 1 about 50 ps early against their enables.
# Every cell that drives a clock net is therefore kept out of every later
# repair, the route and ECO stages included.
set tree_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 1
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  error "clock.tcl: no clock net found, so the tree cannot be kept out of the repair"
}
puts "clock.tcl: $tree_cells clock tree cells kept out of the repair"

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
step_done repair_setup

repair_hold_all_modes
step_done repair_hold

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
print_slack_summary cts $stage_corners

save_stage 4_cts
step_done legalize

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_corner_timing_report $report_dir/cts_timing.txt $stage_corners
write_clock_report $report_dir/cts_clock.txt $stage_corners
set_stage_routing_layers
write_congestion_report $report_dir/cts_congestion.txt
write_layout_image $report_dir/cts.png
step_done reports
