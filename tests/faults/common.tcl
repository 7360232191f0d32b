# ============================================================================
# common.tcl   Helpers shared by the fault scripts
# ============================================================================

# text as an extended regular expression for grep -E
proc quote {text} {
  regsub -all {[][\\.^$*+?(){}|]} $text {\\&} quoted
  return $quoted
}

# lines that the check's log must contain besides its FAIL line
proc write_expect {patterns} {
  set handle [open $::env(FAULT_EXPECT) w]
  foreach pattern $patterns {
    puts $handle $pattern
  }
  close $handle
}
