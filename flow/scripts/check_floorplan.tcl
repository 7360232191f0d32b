# ============================================================================
# check_floorplan.tcl   Floorplan and scan rules on the placed database
# ============================================================================
#
# usage: [FLOORPLAN_DB=DB.odb] openroad -exit -no_splash flow/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set util_target     54.0     ;# percent, CORE_UTILIZATION overrides
set util_below      3.0      ;# points allowed under the start target
set util_above      8.0      ;# points allowed over it: scan and repair area
set aspect_target   1.40     ;# die height over width
set aspect_margin   0.02
set bank_master     fakeram_256x64
set bank_count      8
set seam_master     fakeram7_256x32
set seam_count      1
set flush_um        2.0      ;# lens groups against the north and side edges
set keepout_um      1.0      ;# smallest keep-out on a macro side facing cells
set region_reach_um 10.0     ;# pass-through flops from their side of the die
set top_layer       M7       ;# highest signal layer
set chains_clk      7
set chains_apb      1

if {[info exists ::env(CORE_UTILIZATION)]} {
  set util_target $::env(CORE_UTILIZATION)
}
if {$util_target <= 1.0} {
  set util_target [expr {100.0 * $util_target}]
}
if {[info exists ::env(SCAN_CHAINS_CLK)]} {
  set chains_clk $::env(SCAN_CHAINS_CLK)
}
if {[info exists ::env(SCAN_CHAINS_APB)]} {
  set chains_apb $::env(SCAN_CHAINS_APB)
}

# edge by port name, then by interface prefix
set pin_names {
  clk         south
  rst_n       south
  apb_clk     west
  apb_rst_n   west
}
set pin_prefixes {
  pt_in_      west
  pt_out_     east
  apb_p       west
  scan_       west
  m_axi_      north
  desc_       south
  pix_        south
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

set ::passed  0
set ::failed  0
set ::skipped 0

proc verdict {rule problems detail} {
  if {[llength $problems] == 0} {
    puts [format "PASS  %-14s %s" $rule $detail]
    incr ::passed
  } else {
    puts [format "FAIL  %-14s %d problems; %s" $rule [llength $problems] $detail]
    foreach problem [lrange $problems 0 9] {
      puts "        $problem"
    }
    if {[llength $problems] > 10} {
      puts "        ..."
    }
    incr ::failed
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc area {a} {
  lassign $a x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

proc single_input {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# sinks of a net, looking through buffers and inverters
proc sinks {net} {
  set found {}
  set queue [list $net]
  set seen  [dict create $net 1]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[single_input [$iterm getInst]] ne ""} {
        foreach out [[$iterm getInst] getITerms] {
          set next [$out getNet]
          if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# source of a net, looking back through buffers and inverters
proc source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set out [driver $net]
    if {$out eq ""} {
      return ""
    }
    set in [single_input [$out getInst]]
    if {$in eq "" || [$in getNet] eq "NULL"} {
      return $out
    }
    set net [$in getNet]
  }
  return ""
}

# clock port of a register, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set start [source $net]
    if {$start eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $start]} {
      return [$start getName]
    }
    set gate [$start getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

proc first_stage {name} {
  return [regexp {(^|[./])sync_s1($|[^0-9A-Za-z_]|_reg)} $name]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set db_file build/ouzel_stch/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set db_file $::env(FLOORPLAN_DB)
}
if {![file exists $db_file]} {
  puts "FAIL  database       $db_file is missing"
  puts "floorplan: 0 passed, 1 failed"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set ::dbu [$block getDbUnitsPerMicron]
set die   [box [$block getDieArea]]
set core  [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "floorplan check of $db_file"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]
set problems {}
if {$utilization < $util_target - $util_below || $utilization > $util_target + $util_above} {
  lappend problems [format "%.1f%% is outside %.1f%% to %.1f%%" $utilization \
    [expr {$util_target - $util_below}] [expr {$util_target + $util_above}]]
}
verdict utilization $problems [format "%.1f%% of the core (start target %.1f%%), cells %.0f um2, macros %.0f um2" \
  $utilization $util_target [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [um [expr {$die_x1 - $die_x0}]]
set height [um [expr {$die_y1 - $die_y0}]]
set aspect [expr {$height / $width}]
set problems {}
if {abs($aspect - $aspect_target) > $aspect_margin + 1e-9} {
  lappend problems [format "aspect %.3f is outside %.2f +- %.2f" $aspect $aspect_target $aspect_margin]
}
verdict outline $problems [format "die %.2f x %.2f um, aspect %.3f" $width $height $aspect]

# ----------------------------------------------------------------------------
# Macros: count, fixed, inside the core, on grid, orientation, lens corners
# ----------------------------------------------------------------------------

set problems {}
set grid [$tech getManufacturingGrid]
set tracks [dict create]
set banks  {}
set counts [dict create $bank_master 0 $seam_master 0]

foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set bbox   [box [$inst getBBox]]
  if {![dict exists $counts $master]} {
    lappend problems "$name: $master is not in the plan"
    continue
  }
  dict incr counts $master
  if {$master eq $bank_master} {
    lappend banks $inst
  }
  if {![$inst isFixed]} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![inside $bbox $core]} {
    lappend problems [format "%s at (%.3f %.3f %.3f %.3f) leaves the core" $name {*}[lmap v $bbox {um $v}]]
  }

  # origin on the manufacturing grid, every signal pin on a track of its layer
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems [format "%s origin (%.4f %.4f) is off the manufacturing grid" $name [um $x] [um $y]]
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer ""
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          set layer [$shape getTechLayer]
        }
      }
    }
    if {$layer eq "" || [$layer getRoutingLevel] == 0} {
      continue
    }
    set key [$layer getName]
    if {![dict exists $tracks $key]} {
      set grid_object [$block findTrackGrid $layer]
      if {$grid_object eq "NULL"} {
        lappend problems "no track grid on $key"
        dict set tracks $key {}
        continue
      }
      set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid_object getGridY] : [$grid_object getGridX]}]
      set lookup [dict create]
      foreach coordinate $along {
        dict set lookup $coordinate 1
      }
      dict set tracks $key $lookup
    }
    lassign [box [$iterm getBBox]] px0 py0 px1 py1
    set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ($py0 + $py1) / 2 : ($px0 + $px1) / 2}]
    if {![dict exists [dict get $tracks $key] $centre]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    lappend problems "$name: $off_track pins off the tracks of their layer"
  }
}

dict for {master expected} [list $bank_master $bank_count $seam_master $seam_count] {
  if {[dict get $counts $master] != $expected} {
    lappend problems "[dict get $counts $master] $master, expected $expected"
  }
}

# lens groups: west half and east half, two columns each
set mid_x [expr {($die_x0 + $die_x1) / 2.0}]
foreach side {west east} {
  set group {}
  foreach inst $banks {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    if {($side eq "west") == ($centre < $mid_x)} {
      lappend group [list $inst $x0 $y0 $x1 $y1 $centre]
    }
  }
  if {[llength $group] != $bank_count / 2} {
    lappend problems "[llength $group] banks in the $side group, expected [expr {$bank_count / 2}]"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 5}]] / [llength $group]}]
  foreach entry $group {
    lassign $entry inst x0 y0 x1 y1 centre
    set wanted [expr {$centre < $mean ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend problems "[$inst getName] is [$inst getOrient], its column wants $wanted"
    }
  }
  set group_x0 [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 1}]]
  set group_x1 [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]]
  set group_y1 [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 4}]]
  set gap_side [expr {$side eq "west" ? $group_x0 - [lindex $core 0] : [lindex $core 2] - $group_x1}]
  set gap_top  [expr {[lindex $core 3] - $group_y1}]
  if {[um $gap_side] > $flush_um || [um $gap_top] > $flush_um} {
    lappend problems [format "%s group stands %.2f um from its side and %.2f um from the north edge" $side [um $gap_side] [um $gap_top]]
  }
}
verdict macros $problems "[llength $macros] macros fixed, on grid, lens columns MY then R0"

# ----------------------------------------------------------------------------
# Keep-outs: halo, hard blockage or cut rows on every macro side facing cells
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box [$blockage getBBox]]
  }
}

set problems {}
set keep [expr {round($keepout_um * $dbu)}]
set sides_checked 0
foreach inst $macros {
  set bbox [box [$inst getBBox]]
  lassign $bbox x0 y0 x1 y1
  # the halo holds distances (left, bottom, right, top) after orientation
  set halo [$inst getTransformedHalo]
  if {$halo ne "NULL"} {
    lassign [box $halo] left bottom right top
    set reach [dict create west $left south $bottom east $right north $top]
  } else {
    set reach [dict create west 0 south 0 east 0 north 0]
  }
  set strips [dict create \
    west  [list [expr {$x0 - $keep}] $y0 $x0 $y1] \
    east  [list $x1 $y0 [expr {$x1 + $keep}] $y1] \
    south [list $x0 [expr {$y0 - $keep}] $x1 $y0] \
    north [list $x0 $y1 $x1 [expr {$y1 + $keep}]]]

  dict for {side strip} $strips {
    # a side on the core edge or against another macro faces no cells
    set exposed [overlap $strip $core]
    foreach other $macros {
      if {$other ne $inst} {
        set exposed [expr {$exposed - [overlap $strip [box [$other getBBox]]]}]
      }
    }
    if {$exposed <= 0.05 * [area $strip]} {
      continue
    }
    incr sides_checked
    if {[dict get $reach $side] >= $keep} {
      continue
    }
    set covered 0.0
    foreach blockage $blockages {
      set covered [expr {$covered + [overlap $strip $blockage]}]
    }
    if {$covered >= 0.95 * $exposed} {
      continue
    }
    set row_area 0.0
    foreach row $rows {
      set row_area [expr {$row_area + [overlap $strip $row]}]
    }
    if {$row_area == 0.0} {
      continue
    }
    lappend problems [format "%s %s side: no halo, blockage or row cut of %.1f um" [$inst getName] $side $keepout_um]
  }
}
verdict keep-outs $problems "$sides_checked macro sides facing cells keep $keepout_um um clear"

# ----------------------------------------------------------------------------
# Pins: edge by interface prefix
# ----------------------------------------------------------------------------

proc pin_edge {bbox} {
  lassign $bbox x0 y0 x1 y1
  if {$x0 <= $::die_x0} { return west }
  if {$x1 >= $::die_x1} { return east }
  if {$y0 <= $::die_y0} { return south }
  if {$y1 >= $::die_y1} { return north }
  return inside
}

# edge segments that the macros cover
set covered_spans {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set near [expr {$flush_um * $dbu}]
  if {$x0 - $cx0 <= $near} { lappend covered_spans [list west $y0 $y1 [$inst getName]] }
  if {$cx1 - $x1 <= $near} { lappend covered_spans [list east $y0 $y1 [$inst getName]] }
  if {$y0 - $cy0 <= $near} { lappend covered_spans [list south $x0 $x1 [$inst getName]] }
  if {$cy1 - $y1 <= $near} { lappend covered_spans [list north $x0 $x1 [$inst getName]] }
}

set problems {}
set pins 0
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach shape [$bpin getBoxes] {
      lappend boxes [box $shape]
    }
  }
  if {[llength $boxes] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  set bbox [lindex $boxes 0]
  set edge [pin_edge $bbox]

  set wanted ""
  if {[dict exists $pin_names $name]} {
    set wanted [dict get $pin_names $name]
    set interface $name
  }
  foreach {prefix side} $pin_prefixes {
    if {$wanted eq "" && [string match $prefix* $name]} {
      set wanted $side
      set interface $prefix
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name belongs to no interface of the plan"
    continue
  }
  if {$edge eq "inside"} {
    lappend problems "$name is not on the die edge, $interface pins go $wanted"
    continue
  }
  if {$edge ne $wanted} {
    lappend problems "$name is on the $edge edge, $interface pins go $wanted"
    continue
  }

  lassign $bbox x0 y0 x1 y1
  set along [expr {$edge in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
  foreach span $covered_spans {
    lassign $span span_edge low high macro
    if {$span_edge eq $edge && [lindex $along 1] > $low && [lindex $along 0] < $high} {
      lappend problems "$name lies on the $edge edge segment of $macro"
    }
  }
  if {[dict exists $spans $interface]} {
    lassign [dict get $spans $interface] low high
    dict set spans $interface [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
  } else {
    dict set spans $interface [list $y0 $y1]
  }
}

# pass-through low on both sides, APB and scan above it
set mid_y [expr {($die_y0 + $die_y1) / 2.0}]
if {[dict exists $spans pt_in_] && [dict exists $spans pt_out_]} {
  lassign [dict get $spans pt_in_] in_low in_high
  lassign [dict get $spans pt_out_] out_low out_high
  if {$in_high > $mid_y || $out_high > $mid_y} {
    lappend problems [format "pass-through pins reach %.1f um, above the middle of the edge" [um [expr {max($in_high, $out_high)}]]]
  }
  if {$out_high < $in_low || $out_low > $in_high} {
    lappend problems "pt_out_ pins are not at the height of the pt_in_ pins"
  }
  foreach interface {apb_p scan_} {
    if {[dict exists $spans $interface] && [lindex [dict get $spans $interface] 0] <= $in_high} {
      lappend problems [format "%s pins start at %.1f um, below the top of pt_in_ at %.1f um" $interface \
        [um [lindex [dict get $spans $interface] 0]] [um $in_high]]
    }
  }
} else {
  lappend problems "pass-through pins missing"
}
verdict pins $problems "$pins pins on their interface edges, clear of the macro segments"

# ----------------------------------------------------------------------------
# Pass-through stage flops inside their regions
# ----------------------------------------------------------------------------

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set problems {}
set stages [dict create west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[string match pt_in_* $name]} {
    set flops {}
    if {$net ne "NULL"} {
      foreach sink [sinks $net] {
        if {[string match *dbITerm* $sink] && [is_flop [$sink getInst]] && [[$sink getMTerm] getName] eq "D"} {
          lappend flops [$sink getInst]
        }
      }
    }
    if {[llength $flops] != 1} {
      lappend problems "$name reaches [llength $flops] stage-one flops"
    } else {
      dict lappend stages west [lindex $flops 0]
    }
  } elseif {[string match pt_out_* $name]} {
    set start [expr {$net eq "NULL" ? "" : [source $net]}]
    if {$start eq "" || [string match *dbBTerm* $start] || ![is_flop [$start getInst]]} {
      lappend problems "$name is not driven by a stage-two flop"
    } else {
      dict lappend stages east [$start getInst]
    }
  }
}

foreach side {west east} {
  foreach inst [dict get $stages $side] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    set bbox [box [$inst getBBox]]
    set group [$inst getGroup]
    set region [expr {$group ne "NULL" ? [$group getRegion] : [$inst getRegion]}]
    if {$region eq "NULL"} {
      lappend problems "$name belongs to no region"
      continue
    }
    set within 0
    foreach boundary [$region getBoundaries] {
      if {[inside $bbox [box $boundary]]} {
        set within 1
      }
    }
    if {!$within} {
      lappend problems "$name lies outside region [$region getName]"
    }
    lassign $bbox x0 y0 x1 y1
    set distance [expr {$side eq "west" ? $x1 - $die_x0 : $die_x1 - $x0}]
    if {[um $distance] > $region_reach_um} {
      lappend problems [format "%s reaches %.1f um from the %s edge" $name [um $distance] $side]
    }
  }
}
verdict pass-through $problems [format "%d stage-one and %d stage-two flops in their regions within %.0f um of the edge" \
  [llength [dict get $stages west]] [llength [dict get $stages east]] $region_reach_um]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set problems {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level == 0} {
  lappend problems "no signal routing layers set on the block (set_routing_layers)"
} elseif {$max_level > $top_level} {
  lappend problems "signal routing reaches level $max_level, above $top_layer"
}
set clock_level [$block getMaxLayerForClock]
if {$clock_level > $top_level} {
  lappend problems "clock routing reaches level $clock_level, above $top_layer"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] pin on [$layer getName]"
      }
    }
  }
}

set decoder [odb::new_dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] guide on [[$guide getLayer] getName]"
      break
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] wire on [$layer getName]"
      break
    }
  }
}
odb::delete_dbWireDecoder $decoder
verdict layers $problems "signals on M1 to $top_layer, $routed nets routed, block limit level $max_level"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set scan_ins {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lappend scan_ins [$block findBTerm "scan_in\[$index\]"]
}
set stitched 0
foreach bterm $scan_ins {
  if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
    set stitched 1
  }
}

if {!$stitched} {
  puts [format "N/A   %-14s scan_in ports drive nothing, the chains are not stitched" scan]
  incr ::skipped
} else {
  set problems {}
  set chained [dict create]
  set lengths [dict create clk {} apb_clk {}]
  set index 0
  foreach bterm $scan_ins {
    set chain {}
    set net [$bterm getNet]
    set ending ""
    while {$net ne "NULL"} {
      set next {}
      set outs {}
      foreach sink [sinks $net] {
        if {[string match *dbBTerm* $sink]} {
          lappend outs [$sink getName]
        } elseif {[[$sink getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$sink getInst] getMaster] getName]]} {
          lappend next [$sink getInst]
        }
      }
      if {[llength $next] > 1} {
        set ending "forks into [llength $next] SI pins after [llength $chain] flops"
        break
      }
      if {[llength $next] == 0} {
        if {"scan_out\[$index\]" ni $outs} {
          set ending "stops after [llength $chain] flops without reaching scan_out\[$index\]"
        }
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $chained $inst]} {
        set ending "meets [$inst getName] a second time"
        break
      }
      dict set chained $inst $index
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$ending ne ""} {
      lappend problems "scan_in\[$index\] $ending"
    }

    set domains [lsort -unique [lmap inst $chain {clock_root $inst}]]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk apb_clk}} {
      lappend problems "chain $index is clocked from [join $domains {, }]"
    } else {
      dict lappend lengths [lindex $domains 0] [llength $chain]
    }
    if {[llength $chain] > 0 && [first_stage [[lindex $chain end] getName]]} {
      lappend problems "chain $index ends on synchronizer first stage [[lindex $chain end] getName]"
    }
    incr index
  }

  # domain split and balance
  foreach {domain count} [list clk $chains_clk apb_clk $chains_apb] {
    set found [dict get $lengths $domain]
    if {[llength $found] != $count} {
      lappend problems "[llength $found] chains on $domain, expected $count"
    } elseif {$count > 0 && [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1} {
      lappend problems "$domain chains are unbalanced: $found"
    }
  }
  if {[llength $scan_ins] != $chains_clk + $chains_apb} {
    lappend problems "[llength $scan_ins] scan_in ports for [expr {$chains_clk + $chains_apb}] chains"
  }

  # every scan flop on a chain, every scan enable from scan_en
  set scan_en [$block findBTerm scan_en]
  set loose 0
  set enables 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && ![dict exists $chained $inst]} {
      incr loose
    }
    if {[regexp {^(SDF|ICG)} $master]} {
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || [source $net] ne $scan_en} {
        incr enables
      }
    }
  }
  if {$loose > 0} {
    lappend problems "$loose scan flops are on no chain"
  }
  if {$enables > 0} {
    lappend problems "$enables scan flops or clock gates take SE from elsewhere than scan_en"
  }
  verdict scan $problems "[llength $scan_ins] chains, clk [dict get $lengths clk], apb_clk [dict get $lengths apb_clk]"
}

puts "floorplan: $::passed passed, $::failed failed"
exit [expr {$::failed > 0 ? 1 : 0}]
