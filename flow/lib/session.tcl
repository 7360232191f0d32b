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
