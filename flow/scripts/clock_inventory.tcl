# ============================================================================
# clock_inventory.tcl   Clock tree cells, leaves and hold cells of a database
# ============================================================================
# A report for the run records, not a check: it fails only when the
# database is missing or holds no clock net.

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl

set stage_db $build_dir/final.odb
if {[info exists ::env(STAGE_DB)]} {
  set stage_db $::env(STAGE_DB)
}
if {![file exists $stage_db]} {
  error "clock_inventory.tcl: $stage_db is missing"
}
start_session
read_db $stage_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells that drive clock nets, by master
# ----------------------------------------------------------------------------
set drivers [dict create]
set leaves  [dict create]
set spans   {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  dict incr drivers [[[$driver getInst] getMaster] getName]
  set flops 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$flops > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict incr leaves $flops
    lappend spans [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }
}
if {$clock_nets == 0} {
  error "clock_inventory.tcl: $stage_db holds no clock net"
}

puts "clock inventory of $stage_db"
puts "\n==== cells driving clock nets, by master"
foreach master [lsort [dict keys $drivers]] {
  puts [format "  %-28s %6d" $master [dict get $drivers $master]]
}

puts "\n==== leaf buffers by flip-flops driven"
set total_leaves 0
set total_flops 0
foreach size [lsort -integer [dict keys $leaves]] {
  set count [dict get $leaves $size]
  incr total_leaves $count
  incr total_flops [expr {$size * $count}]
  puts [format "  %3d flip-flops  %5d leaves" $size $count]
}
set spans [lsort -real $spans]
puts [format "leaves %d, flip-flops on leaves %d, mean %.1f a leaf, median half-perimeter %.1f um, largest %.1f um" \
  $total_leaves $total_flops [expr {double($total_flops) / $total_leaves}] \
  [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans end]]

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
set hold_cells 0
set hold_named 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr hold_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_named
  }
}
puts "hold repair: $hold_named cells named hold*, $hold_cells HB* delay cells"
