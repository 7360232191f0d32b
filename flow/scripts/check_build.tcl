# ============================================================================
# check_build.tcl   Constraints, macros and supplies of a placed database
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl

set failures 0
proc verdict {rule problems detail} {
  global failures
  if {[llength $problems] == 0} {
    puts [format "PASS  %-13s %s" $rule $detail]
    return
  }
  incr failures
  puts [format "FAIL  %-13s %d problems; %s" $rule [llength $problems] $detail]
  foreach problem [lrange $problems 0 19] {
    puts "        $problem"
  }
}

if {![info exists ::env(STAGE_DB)] || ![file exists $::env(STAGE_DB)]} {
  puts "FAIL  database      set STAGE_DB to a placed database"
  exit 1
}
start_session
read_db $::env(STAGE_DB)
read_corner_libraries $place_corner
source $layer_rc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# read_constraints stops on any warning, such as a name that matches nothing.
# The functional mode is the one checked here: in shift mode OpenSTA passes
# no clock through a clock gate whose SE is held at 1, so the gated flops
# would read as unconstrained. The shift SDC is held to its limits by the
# early sign-off run.
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set problems {}
if {[catch {read_constraints $mode} message]} {
  lappend problems $message
}
verdict sdc $problems "constraints/$mode.sdc read without a warning"

set problems {}
foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  lappend problems "[lindex $error 0] [lrange $error 1 5]"
}
verdict constrained $problems "no unconstrained endpoint, unclocked register, loop or output without a delay"

# ----------------------------------------------------------------------------
# Clock gates off the ports
# ----------------------------------------------------------------------------
# A gate's enable is checked at the gate's own clock pin, which leads its
# registers. An enable reached from a port would take that lead out of the
# port's input budget, and the clock stage would count the gate among the
# port registers that it moves.
set problems {}
set inputs [lmap port [get_ports -filter "direction == input"] \
  {expr {[get_name $port] in {clk apb_clk scan_en} ? [continue] : $port}}]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend problems [get_full_name $cell]
  }
}
verdict gate_enables $problems "no clock gate enable in the combinational fanout of an input"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set rows  [$block getRows]
set site_x [[[lindex $rows 0] getSite] getWidth]
set site_y [[[lindex $rows 0] getSite] getHeight]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_x != 0 || ([$box yMin] - [$core yMin]) % $site_y != 0} {
    lappend problems "$name is off the placement site grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 9} {
  lappend problems "[llength $macros] macros, the plan has 9"
}
verdict macros $problems "[llength $macros] macros fixed, inside the core, on both grids, apart"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set problems {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend problems "no net $net"
  } elseif {[catch {check_power_grid -net $net} connected] || !$connected} {
    lappend problems "$net is not one connected grid"
  }
}
verdict supplies $problems "$supply_pins supply pins on VDD or VSS, both grids connected"

if {$failures > 0} {
  puts "check_build: $failures checks failed"
  exit 1
}
puts "check_build: all checks passed"
