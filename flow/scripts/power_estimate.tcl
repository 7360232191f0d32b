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
# activity, and their inputs that of the net's driver, until nothing moves.
set pending {}
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_pwr_gnd] && ![annotated $pin]} {
    lappend pending $pin
  }
}
set copied 0
for {set pass 1} {$pass <= 40} {incr pass} {
  set moved 0
  set still {}
  foreach pin $pending {
    set before $moved
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [annotated $drivers]} {
        sta::set_power_pin_activity $pin {*}[lrange [get_property $drivers activity] 0 1]
        incr moved
      } elseif {[llength $drivers] == 0} {
        set port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
        if {$port ne ""} {
          set name [get_name $port]
          if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($name)
            incr moved
          }
        }
      }
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set input [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/A]
      if {$input ne "" && [annotated $input]} {
        lassign [get_property $input activity] density duty
        if {[string match INV* $cell]} {
          set duty [expr {1.0 - $duty}]
        }
        sta::set_power_pin_activity $pin $density $duty
        incr moved
      }
    }
    if {$moved == $before} {
      lappend still $pin
    }
  }
  set pending $still
  incr copied $moved
  if {$moved == 0} {
    break
  }
}
set left [llength $pending]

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
