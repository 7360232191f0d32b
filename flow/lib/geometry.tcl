# ============================================================================
# geometry.tcl   Grid snapping and object queries for the floorplan
# ============================================================================

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

proc on_track_pitch {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# First row edge at or above y_min that is also on the M4 pin pitch of the
# SRAM views, so that every macro pin lands on a track.
proc track_row {y_min row_height core_y0} {
  set y [expr {$core_y0 + [snap_up [expr {$y_min - $core_y0}] $row_height]}]
  for {set step 0} {$step < 8} {incr step} {
    if {[on_track_pitch $y 0.048]} {
      return $y
    }
    set y [expr {$y + $row_height}]
  }
  error "track_row: no row edge above $y_min is on the 0.048 um pitch"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "find_site: no site $name in the loaded LEF"
}

proc find_macros {{master ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] && ($master eq "" || [$cell getName] eq $master)} {
      lappend found $inst
    }
  }
  return $found
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "find_insts: no instance matches $pattern"
  }
  return $found
}

proc port_names {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "port_names: no port matches $args"
  }
  return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Placement objects
# ----------------------------------------------------------------------------
proc place_fixed_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc make_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-16s %d instances in %.3f %.3f %.3f %.3f" $name [llength $insts] {*}$box]
  return $region
}
