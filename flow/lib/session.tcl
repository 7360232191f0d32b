# ============================================================================
# session.tcl   Opening, loading and saving flow databases
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_corner_libraries {corners} {
  global corner_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [dict get $corner_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [dict get $corner_libs [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc start_session {} {
  global threads
  set_thread_count $threads
  suppress_message STA 1212
  set ::step_start [clock seconds]
}

# run time of the step that just ended, for the run records
proc step_done {name} {
  set now [clock seconds]
  puts [format "step %-28s %6d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

proc open_stage {name corners} {
  global build_dir layer_rc
  set file $build_dir/$name.odb
  if {![file exists $file]} {
    error "open_stage: $file is missing, build the stage before it"
  }
  start_session
  read_db $file
  read_corner_libraries $corners
  source $layer_rc
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the SDC is read is an error: a name that matches
# nothing would otherwise leave its constraint out without a trace.
proc read_constraints {mode} {
  set file constraints/$mode.sdc
  if {![file exists $file]} {
    error "read_constraints: $file is missing"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "read_constraints: $file: $message"
  }
  set warnings [regexp -all -line {^\[?(WARNING|ERROR)} $log]
  if {$warnings > 0} {
    error "read_constraints: $file gave $warnings warnings"
  }
}

# After the tree the port budgets count from the built clock. The SDC is
# read with parasitics in place, and they are loaded again afterwards
# because a set_load read later is timed wrongly until then.
proc read_built_clock_constraints {mode load_parasitics} {
  uplevel #0 $load_parasitics
  set ::clock_tree_built 1
  read_constraints $mode
  uplevel #0 $load_parasitics
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers and adjustments live in the router, not in the database, so every
# session that routes sets them again.
proc set_stage_routing_layers {} {
  global signal_layers clock_layers layer_adjust
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjust
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Fill, taps and other cells without a Liberty view stay out of the netlist.
proc write_final_views {} {
  global build_dir
  save_stage final
  write_def $build_dir/final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build_dir/final.v
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# scan_en is freed so that the shift paths into SI get their hold repair
# as well as the functional ones. The delay cells, barred with the other
# small cells, are allowed here to keep the number of hold cells down.
proc repair_hold_all_modes {} {
  global hold_margin hold_cells
  unset_dont_use [get_lib_cells */$hold_cells]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use [get_lib_cells */$hold_cells]
}
