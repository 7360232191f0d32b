# ============================================================================
# clock_report.tcl   Delay cells in front of four port registers
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/reports.tcl
source tests/faults/common.tcl

start_session
read_db $::env(FAULT_IN)
read_corner_libraries ss

# ----------------------------------------------------------------------------
# Registers spread over the sorted list
# ----------------------------------------------------------------------------
set pins [port_register_pins]
if {[llength $pins] < 4} {
  error "clock_report.tcl: [llength $pins] port registers in $::env(FAULT_IN)"
}
set chosen {}
foreach quarter {0 1 2 3} {
  lappend chosen [lindex $pins [expr {$quarter * [llength $pins] / 4}]]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Two hold buffers a pin put the register well past 30 ps at both corners.
set patterns {}
foreach pin $chosen {
  foreach step {1 2} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name fault_delay -net_name fault_clock
  }
  lappend patterns "outside [quote $pin] "
}

write_db $::env(FAULT_OUT)
write_expect $patterns
