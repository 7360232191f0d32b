# ============================================================================
# power_estimate.tcl   Workload power of a stage database by group
# ============================================================================
# Takes the pin activity of a sign-off run's workload simulation and
# applies it to a stage database, so that a clock tree can be judged before
# routing. Cells that the simulated netlist does not have (new tree and
# repair buffers) take the activity of the net that drives them. A report,
# not a check: sign-off's power check gives the figure of record.

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl

foreach name {STAGE_DB ACTIVITY} {
  if {![info exists ::env($name)]} {
    error "power_estimate.tcl: $name is not set"
  }
  if {![file exists $::env($name)]} {
    error "power_estimate.tcl: $::env($name) is missing"
  }
}
set stage_db $::env(STAGE_DB)
set report   [file rootname $stage_db]_power.txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}

start_session
read_db $stage_db
read_corner_libraries tt
source $layer_rc
# Sign-off's power run reads only the port loads and drivers it writes
# (power/ports.sdc); without that file the functional SDC stands in.
if {[info exists ::env(PORTS_SDC)]} {
  read_sdc $::env(PORTS_SDC)
} else {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
}
set_wire_rc -clock -layer $clock_wire_layer
# global-route parasitics from a database that carries its global route
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
estimate_parasitics -$parasitics

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
namespace eval ::so {}
source $::env(ACTIVITY)

proc annotated {pin} {
  return [expr {[lindex [get_property $pin activity] 2] eq "user"}]
}

# Unannotated buffers, inverters and delay cells copy their input's
# activity, and their inputs that of the net's driver, walked back to the
# first annotated pin.
proc activity_of {pin} {
  global resolved
  set name [get_full_name $pin]
  if {[info exists resolved($name)]} {
    return $resolved($name)
  }
  set resolved($name) {}
  if {[annotated $pin]} {
    set resolved($name) [lrange [get_property $pin activity] 0 1]
    return $resolved($name)
  }
  set found {}
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {[llength $drivers] == 1} {
      set found [activity_of $drivers]
    } elseif {[llength $drivers] == 0 && $net ne ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne "" && [info exists ::so::activity([get_name $port])]} {
        set found $::so::activity([get_name $port])
      }
    }
  } else {
    set cell [get_cells -of_objects $pin]
    set ref  [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $ref]} {
      set input [get_pins -quiet [get_full_name $cell]/A]
      if {$input ne ""} {
        set found [activity_of $input]
        if {[llength $found] == 2 && [string match INV* $ref]} {
          set found [list [lindex $found 0] [expr {1.0 - [lindex $found 1]}]]
        }
      }
    }
  }
  if {[llength $found] == 2} {
    lappend ::copies $pin $found
  }
  set resolved($name) $found
  return $found
}

# Each activity set invalidates the propagated activities, which the next
# query would compute again, so the copies are set once all are found.
set copies {}
set copied 0
set left 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [annotated $pin]} {
    continue
  }
  if {[llength [activity_of $pin]] == 2} {
    incr copied
  } else {
    incr left
  }
}
foreach {pin found} $copies {
  sta::set_power_pin_activity $pin {*}$found
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# A tree buffer is a leaf when it drives a flip-flop clock pin.
proc drives_flops {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set groups {leaf_buffers upper_tree clock_gates flip_flops hold_cells logic srams}
foreach group $groups {
  set power($group) {0.0 0.0 0.0}
  set count($group) 0
}
set scene [sta::cmd_scene]
set instances [file rootname $report]_instances.tsv
set table [open $instances w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[string match fakeram* $cell]} {
    set group srams
  } elseif {[string match ICG* $cell]} {
    set group clock_gates
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set group flip_flops
  } elseif {[string match HB* $cell]} {
    set group hold_cells
  } elseif {$db_inst ne "NULL" && [string match BUF* $cell] && [[[$db_inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    set group [expr {[drives_flops $db_inst] ? "leaf_buffers" : "upper_tree"}]
  } else {
    set group logic
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table [join [list $name $cell $group $internal $switching $leakage] \t]
  lassign $power($group) sum_internal sum_switching sum_leakage
  set power($group) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]
  incr count($group)
}

close $table
set channel [open $report w]
puts $channel "power estimate of $stage_db, TT, $parasitics parasitics"
puts $channel "activity from $::env(ACTIVITY), $copied pins copied from their drivers, $left left unannotated"
puts $channel [format "%-14s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set logic_total 0.0
foreach group $groups {
  lassign $power($group) internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  if {$group ne "srams"} {
    set logic_total [expr {$logic_total + $total}]
  }
  puts $channel [format "%-14s %7d %10.3f %10.3f %10.3f %10.3f mW" $group $count($group) \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
puts $channel [format "logic (all but the SRAMs) %10.3f mW" [expr {1e3 * $logic_total}]]
close $channel
puts [exec cat $report]
