# ============================================================================
# reports.tcl   Timing, congestion and picture reports of a stage
# ============================================================================

proc write_timing_report {file} {
  utl::teeFileBegin $file
  report_worst_slack -max
  report_worst_slack -min
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  utl::teeFileEnd
}

# The global route is an estimate only: the stage saves its database first.
proc write_congestion_report {file} {
  utl::teeFileBegin $file
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file [file rootname $file].rpt
  utl::teeFileEnd
}

# Supply nets and pins hidden, so the cells and macros show
proc write_layout_image {file} {
  save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} $file
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
proc corner_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc corner_tns {corner min_max} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]]
}

proc print_slack_summary {stage corners} {
  foreach corner $corners {
    puts [format "slack %-10s %-3s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $stage $corner \
      [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
  }
}

proc write_corner_timing_report {file corners} {
  utl::teeFileBegin $file
  print_slack_summary [file rootname [file tail $file]] $corners
  foreach corner $corners {
    puts "\n==== $corner setup"
    report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    puts "\n==== $corner hold"
    report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Registers whose data comes from or goes to a port with a budget. Clocks,
# resets and scan_en carry none.
proc port_register_pins {} {
  set skip {clk apb_clk rst_n apb_rst_n scan_en}
  set inputs  [lmap port [get_ports -filter "direction == input"] \
    {expr {[get_name $port] in $skip ? [continue] : $port}}]
  set cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set pins {}
  foreach cell [lsort -unique $cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

# Clock pins of the registers that capture the inputs of each prefix, with
# the earliest arrival allowed at SS before the mean, the tightest where
# a register captures from several
proc port_capture_limits {limits} {
  set by_pin [dict create]
  foreach {prefix limit} $limits {
    set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
    if {[llength $inputs] == 0} {
      error "port_capture_limits: no input port matches ${prefix}*"
    }
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      set name [get_full_name $clock_pin]
      if {![dict exists $by_pin $name] || $limit < [dict get $by_pin $name]} {
        dict set by_pin $name $limit
      }
    }
  }
  return $by_pin
}

# Arrival of each port register against the mean of the registers of its
# clock, as the SDC's port budgets count it
proc clock_offsets {corners {port_pins {}}} {
  if {[llength $port_pins] == 0} {
    set port_pins [port_register_pins]
  }
  set offsets {}
  foreach clock {clk apb_clk} {
    lassign [::clock_arrival::measure $clock] name latencies means
    set by_name {}
    dict for {pin by_corner} $latencies {
      dict set by_name [sta::get_full_name $pin] $by_corner
    }
    foreach pin_name $port_pins {
      if {![dict exists $by_name $pin_name]} {
        continue
      }
      foreach corner $corners {
        set offset [expr {1e12 * ([dict get $by_name $pin_name $corner] - [dict get $means $corner])}]
        dict set offsets $pin_name $corner [list $name $offset]
      }
    }
  }
  return $offsets
}

# The clock gate that a register's clock passes, or none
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

# Mean register arrival of each gated group and of the free tree, and its
# offset from the free tree's, in ps
proc clock_group_means {clock corner} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set groups [dict create]
  dict for {pin by_corner} $latencies {
    dict lappend groups [clock_gate_of [sta::sta_to_db_pin $pin]] [expr {1e12 * [dict get $by_corner $corner]}]
  }
  set free [dict get $groups ""]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set result [dict create]
  foreach gate [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $gate]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set result $gate [list [llength $arrivals] $mean [expr {$mean - $free_mean}]]
  }
  return $result
}

# SRAM clock pins against the mean of the clk registers
proc sram_clock_offsets {corners} {
  lassign [::clock_arrival::measure clk] name latencies means
  set offsets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"] {
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    foreach corner $corners {
      set offset [expr {1e12 * ([dict get $arrivals $corner] - [dict get $means $corner])}]
      dict set offsets [get_full_name $pin] $corner [list clk $offset]
    }
  }
  return $offsets
}

proc write_clock_report {file corners} {
  global port_skew_limit
  utl::teeFileBegin $file
  foreach corner $corners {
    puts "\n==== $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
    foreach clock {clk apb_clk} {
      puts [format "mean arrival %-8s %-3s %7.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }

  puts "\n==== port registers against the mean arrival"
  set offsets [clock_offsets $corners]
  set worst [dict create]
  set outside 0
  dict for {pin by_corner} $offsets {
    dict for {corner entry} $by_corner {
      lassign $entry clock offset
      if {![dict exists $worst $clock $corner] || abs($offset) > abs([dict get $worst $clock $corner])} {
        dict set worst $clock $corner $offset
      }
      if {abs($offset) > $port_skew_limit} {
        incr outside
        puts [format "  outside %-60s %-8s %-3s %+7.1f ps" $pin $clock $corner $offset]
      }
    }
  }
  dict for {clock by_corner} $worst {
    dict for {corner offset} $by_corner {
      puts [format "port skew %-8s %-3s worst %+7.1f ps, limit %d ps" $clock $corner $offset $port_skew_limit]
    }
  }
  puts "port registers [dict size $offsets], outside the limit $outside"

  global port_early_limits
  puts "\n==== input capture registers against their earliest arrival at SS"
  set capture_limits [port_capture_limits $port_early_limits]
  set early 0
  dict for {pin limit} $capture_limits {
    if {![dict exists $offsets $pin ss]} {
      continue
    }
    set offset [lindex [dict get $offsets $pin ss] 1]
    if {$offset < -$limit} {
      incr early
      puts [format "  early %-62s ss %+7.1f ps, limit -%d ps" $pin $offset $limit]
    }
  }
  foreach {prefix limit} $port_early_limits {
    set worst ""
    dict for {pin pin_limit} $capture_limits {
      if {$pin_limit == $limit && [dict exists $offsets $pin ss]} {
        set offset [lindex [dict get $offsets $pin ss] 1]
        if {$worst eq "" || $offset < $worst} {
          set worst $offset
        }
      }
    }
    if {$worst ne ""} {
      puts [format "capture %-8s ss earliest %+7.1f ps, limit -%d ps" $prefix $worst $limit]
    }
  }
  puts "capture registers [dict size $capture_limits], early $early"

  puts "\n==== gated groups against the free tree"
  foreach corner $corners {
    dict for {gate entry} [clock_group_means clk $corner] {
      lassign $entry registers mean offset
      puts [format "  group %-44s %-3s %4d registers mean %7.1f ps %+6.1f ps" \
        [expr {$gate eq "" ? "free tree" : $gate}] $corner $registers $mean $offset]
    }
  }

  puts "\n==== SRAM clock pins against the mean arrival"
  dict for {pin by_corner} [sram_clock_offsets $corners] {
    dict for {corner entry} $by_corner {
      puts [format "  %-60s %-3s %+7.1f ps" $pin $corner [lindex $entry 1]]
    }
  }
  utl::teeFileEnd
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc count_drc_markers {file} {
  if {![file exists $file]} {
    error "count_drc_markers: $file is missing"
  }
  set channel [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}
