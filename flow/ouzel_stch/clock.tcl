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

# True when the net clocks a flip-flop
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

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
    -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_span \
    -sink_clustering_buffer $clock_leaf_buffer -buf_list $clock_buffers \
    -root_buf $clock_tree_buffer -tree_buf $clock_tree_buffer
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
  step_done legalize_tree

  # --------------------------------------------------------------------------
  # Late clock gates
  # --------------------------------------------------------------------------
  # The builder balances the free registers against the gates' tree with
  # chains of delay buffers, and leaves most tag groups 15 to 45 ps after
  # the free tree at SS. Delay cells can only make a group later, so a late
  # gate is lifted here past as many buffers of its branch as bring it
  # early, and the gate balance below then delays it into the window. A
  # buffer left without a load goes. These edits are made in the database
  # alone, and the session ends after them, because the parasitics
  # estimate of a session that reconnects existing pins stops with
  # EST-0104.
  read_built_clock_constraints func {estimate_parasitics -placement}
  set stage_delay_estimate 28.0
  set lifted 0
  set removed 0
  dict for {gate entry} [clock_group_means clk ss] {
    lassign $entry registers mean offset
    if {$gate eq "" || $offset <= $gate_balance_limit} {
      continue
    }
    set levels [expr {int(ceil(($offset - $gate_balance_limit) / $stage_delay_estimate))}]
    set iterm [[$block findInst $gate] findITerm CLK]
    for {set level 0} {$level < $levels} {incr level} {
      set net    [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set upper  [[$buffer findITerm A] getNet]
      if {[$upper getFirstOutput] eq "NULL"} {
        break
      }
      $iterm disconnect
      $iterm connect $upper
      incr lifted
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
      }
    }
    puts [format "clock.tcl: gate %-44s %+6.1f ps at SS, lifted by %d buffers" $gate $offset $level]
  }
  puts "clock.tcl: $lifted buffer levels lifted off late gates, $removed buffers removed"
  detailed_placement
  save_stage 4_1_tree
  step_done late_gates

  if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "trunk"} {
    exit
  }
  error "clock.tcl: the stage continues in a session of its own, with FLOW_START=leaves"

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
# that drives its registers directly is copied the same way. Most leaf
# wire is routed on M2 and M3, and a leaf limited by its wire reads nearly
# the same slew at every corner, so the leaves are estimated here with
# M3's resistance. In closure-1 leaves estimated at up to 50 ps with M5's
# reached 61.0 ps at TT after routing.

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

set_wire_rc -clock -layer $leaf_wire_layer
estimate_parasitics -placement
set leaf_splits 0
for {set round 1} {$round <= 4} {incr round} {
  set splits [split_slow_leaves $leaf_slew_target]
  puts "clock.tcl: slow-leaf round $round, $splits leaves split"
  if {$splits == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
step_done slow_leaves

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Delay cells stand in front of clock gates and early port registers. A
# BUFx2 alone moves a group by 15 to 35 ps, more than the window it must
# reach, so each inserted cell is then stepped along delay_cells, which
# runs from the fastest to the slowest, until its group is inside the
# window at both corners. insert_buffer crashes (signal 11) unless it is
# given names.
# odb names carry escaped brackets, STA patterns need every bracket escaped
proc escaped {name} {
  return [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]
}

# The edit goes through the timer, so that the parasitics estimate follows
# it. Reconnected in the database alone, the next estimate stops with
# EST-0104.
proc move_up_clock_pin {pin_name} {
  set pin    [get_pins $pin_name]
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    return 0
  }
  set upper [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  # a net driven by the clock port gets no placement estimate
  if {[llength [get_pins -quiet -of_objects $upper -filter "direction == output"]] != 1} {
    return 0
  }
  disconnect_pin $net $pin
  connect_pin $upper $pin
  return 1
}

proc step_delay_cell {name step} {
  global delay_cells
  set cell  [get_cells [escaped $name]]
  set index [lsearch -exact $delay_cells [get_property $cell ref_name]]
  set next  [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $delay_cells]} {
    return 0
  }
  replace_cell $cell [lindex $delay_cells $next]
  return 1
}

# The balance edits the database alone and legalizes before each estimate.
# With insert_buffer and replace_cell there, the parasitics estimate
# stopped with EST-0104 after the second pass.
proc insert_delay_cell {iterm master_name prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net    [$iterm getNet]
  set index  [incr ::delay_cell_index]
  set inst   [odb::dbInst_create $block $master ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm Y] connect $output
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [$inst getName]
}

proc swap_delay_cell {name step} {
  global delay_cells
  set inst  [[ord::get_db_block] findInst $name]
  set index [lsearch -exact $delay_cells [[$inst getMaster] getName]]
  set next  [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $delay_cells]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells $next]]
  return 1
}

proc new_delay_cells {prefix before} {
  set created {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ${prefix}* $name] && ![dict exists $before $name]} {
      lappend created $name
    }
  }
  return $created
}

proc delay_cell_names {prefix} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Gated groups against the free tree
# ----------------------------------------------------------------------------
# The tree builder leaves the gated groups 5 to 40 ps apart from the free
# branches. That skew costs hold buffers along the scan chains and setup at
# the clock gate enables, so every group is brought within
# gate_balance_limit of the free tree at SS and FF. An early group gets a
# delay cell in front of its gate, and late gates were lifted above. A
# group that a delay cell leaves late steps to a faster cell, and past the
# fastest its gate takes a faster threshold voltage. Wire detours would not
# serve, because their delay does not shrink at FF.
proc faster_gate {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  set master [[$inst getMaster] getName]
  foreach {from to} {R L L SL} {
    if {[regexp "^(ICGx\[0-9\]+_ASAP7_75t)_$from\$" $master -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_$to]
      return 1
    }
  }
  return 0
}

set gate_cells [dict create]
set delay_cell_index 0
proc balance_gated_groups {pass} {
  global stage_corners gate_balance_limit delay_cells delay_cell_start gate_cells
  set flips [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set by_corner [dict create]
    foreach corner $stage_corners {
      dict set by_corner $corner [clock_group_means clk $corner]
    }
    set changed 0
    set outside 0
    dict for {gate entry} [dict get $by_corner ss] {
      if {$gate eq ""} {
        continue
      }
      set offsets [lmap corner $stage_corners {lindex [dict get $by_corner $corner $gate] 2}]
      set early [expr {[tcl::mathfunc::min {*}$offsets] < -$gate_balance_limit}]
      set late  [expr {[tcl::mathfunc::max {*}$offsets] > $gate_balance_limit}]
      if {!$early && !$late} {
        continue
      }
      incr outside
      if {($early && $late) || ([dict exists $flips $gate] && [dict get $flips $gate] >= 3)} {
        continue
      }
      set cells [expr {[dict exists $gate_cells $gate] ? [dict get $gate_cells $gate] : {}}]
      if {$early} {
        if {[llength $cells] > 0 && [swap_delay_cell [lindex $cells end] 1]} {
          incr changed
          continue
        }
        set iterm [[[ord::get_db_block] findInst $gate] findITerm CLK]
        dict lappend gate_cells $gate [insert_delay_cell $iterm [lindex $delay_cells $delay_cell_start] gate_delay]
        incr changed
      } else {
        dict incr flips $gate
        if {([llength $cells] > 0 && [swap_delay_cell [lindex $cells end] -1]) || [faster_gate $gate]} {
          incr changed
        }
      }
    }
    puts [format "clock.tcl: balance pass %d round %d, %d of %d gated groups outside %d ps, %d changed" \
      $pass $round $outside [expr {[dict size [dict get $by_corner ss]] - 1}] $gate_balance_limit $changed]
    if {$changed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

balance_gated_groups 1
step_done gate_balance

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
set slow_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+_ASAP7_75t)_(L|R)$} $master -> base]} {
    continue
  }
  set enable [sta::find_pin "[$inst getName]/ENA"]
  set slack  [get_property $enable slack_max]
  if {[string is double -strict $slack] && $slack < $cts_setup_margin} {
    lappend slow_gates $inst
  }
}
foreach inst $slow_gates {
  regexp {^(ICGx[0-9]+_ASAP7_75t)_} [[$inst getMaster] getName] -> base
  $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
  incr slvt_gates
}
detailed_placement
estimate_parasitics -placement
puts "clock.tcl: $slvt_gates clock gates on slow enables take the SLVT cell"

# The faster gates arrive earlier, so the groups are balanced again.
balance_gated_groups 2

# A delay cell moves a small group by 13 ps or more at SS, which can step
# over the window. A group still outside it takes the next threshold
# voltage on the leaf buffers below its gate, about 5 to 8 ps at SS and 2
# to 4 ps at FF on a tag group's leaf. Upper buffers of the subtree are
# left alone, since each of their levels would add its own step.
proc gate_leaf_buffers {gate} {
  set found {}
  set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {[drives_registers $output]} {
          lappend found $inst
        } else {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc shift_threshold {insts order} {
  set moved 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(L|R|SL)$} $master -> base vt]} {
      continue
    }
    set index [lsearch -exact $order $vt]
    if {$index >= 0 && $index < [llength $order] - 1} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_[lindex $order [expr {$index + 1}]]]
      incr moved
    }
  }
  return $moved
}

for {set round 1} {$round <= 3} {incr round} {
  set by_corner [dict create]
  foreach corner $stage_corners {
    dict set by_corner $corner [clock_group_means clk $corner]
  }
  set trimmed 0
  set outside 0
  dict for {gate entry} [dict get $by_corner ss] {
    if {$gate eq ""} {
      continue
    }
    set offsets [lmap corner $stage_corners {lindex [dict get $by_corner $corner $gate] 2}]
    set early [expr {[tcl::mathfunc::min {*}$offsets] < -$gate_balance_limit}]
    set late  [expr {[tcl::mathfunc::max {*}$offsets] > $gate_balance_limit}]
    if {$early == $late} {
      incr outside $early
      continue
    }
    incr outside
    set order [expr {$early ? {SL L R} : {R L SL}}]
    if {[shift_threshold [gate_leaf_buffers $gate] $order] > 0} {
      incr trimmed
    }
  }
  puts "clock.tcl: trim round $round, $outside gated groups outside $gate_balance_limit ps, $trimmed trimmed"
  if {$trimmed == 0} {
    break
  }
  estimate_parasitics -placement
}
set gate_cell_count 0
dict for {gate cells} $gate_cells {
  incr gate_cell_count [llength $cells]
}
puts "clock.tcl: $gate_cell_count delay cells in front of [dict size $gate_cells] gates"
step_done gate_balance_again

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# A port register that the tree still clocks early gets a buffer in front
# of its clock pin. One clocked late moves, once, to the net that feeds its
# leaf buffer. That loads the upper net, so it serves only a few registers.

# Input capture registers of the AXI, descriptor and pixel ports have
# less than 30 ps of input budget to spare, so at SS they are held to the
# one-sided limits of port_early_limits. In full-16 m_axi_rresp[1] reached
# u_fill.fill_r_error_reg with +10.4 ps while that register sat 6.5 ps
# after the mean. A port delay cell that takes its registers past the
# window is stepped to a faster cell, and one that leaves them early to a
# slower one.
set port_pins [port_register_pins]
set capture_limits [port_capture_limits $port_early_limits]
set moved_up  {}
set port_cells [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set early [dict create]
  set late  [dict create]
  set cell_early [dict create]
  set cell_late  [dict create]
  dict for {pin by_corner} [clock_offsets $stage_corners $port_pins] {
    dict for {corner entry} $by_corner {
      set offset [lindex $entry 1]
      set floor  -$port_skew_limit
      if {$corner eq "ss" && [dict exists $capture_limits $pin]} {
        set floor [expr {$port_skew_margin - [dict get $capture_limits $pin]}]
      }
      set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]]
      set own_cell [dict exists $port_cells $driver]
      if {$offset < $floor} {
        if {$own_cell} {
          dict set cell_early $driver 1
        } else {
          dict set early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin 1
        }
      } elseif {$offset > $port_skew_limit} {
        if {$own_cell} {
          dict set cell_late $driver 1
        } elseif {$pin ni $moved_up} {
          dict set late $pin 1
        }
      }
    }
  }
  set stepped 0
  dict for {cell flag} $cell_late {
    if {![dict exists $cell_early $cell]} {
      incr stepped [step_delay_cell $cell -1]
    }
  }
  dict for {cell flag} $cell_early {
    if {![dict exists $cell_late $cell]} {
      incr stepped [step_delay_cell $cell 1]
    }
  }
  set move_late [expr {[dict size $late] > 0 && [dict size $late] <= $late_port_limit}]
  if {[dict size $early] == 0 && !$move_late && $stepped == 0} {
    break
  }
  dict for {net pins} $early {
    set before [delay_cell_names port_delay]
    insert_buffer -buffer_cell [lindex $delay_cells $delay_cell_start] -load_pins [dict keys $pins] \
      -buffer_name port_delay -net_name port_delay_net
    foreach name [new_delay_cells port_delay $before] {
      dict set port_cells $name 1
    }
  }
  if {$move_late} {
    foreach pin [dict keys $late] {
      if {[move_up_clock_pin $pin]} {
        lappend moved_up $pin
      }
    }
  }
  estimate_parasitics -placement
  puts "clock.tcl: skew round $round, delay cells on [dict size $early] leaf nets, $stepped stepped, [llength $moved_up] late registers moved up"
}
detailed_placement
estimate_parasitics -placement
step_done port_skew

# the tree alone, for trials of its settings
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "tree"} {
  save_stage 4_2_balanced
  write_clock_report $report_dir/tree_clock.txt $stage_corners
  exit
}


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
