# ============================================================================
# register_fanout.tcl   One register output loaded past 48 sinks
# ============================================================================

source tests/faults/common.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register and borrowed gate inputs
# ----------------------------------------------------------------------------
set register ""
set inputs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$register eq "" && [regexp {^SDFH} $master] && [[$inst findITerm QN] getNet] ne "NULL"} {
    set register $inst
    continue
  }
  if {[llength $inputs] < 60 && [regexp {^(NAND|NOR|AND|OR|XOR|XNOR|AO|OA)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
        break
      }
    }
  }
}
if {$register eq "" || [llength $inputs] < 60} {
  error "register_fanout.tcl: no register or too few gate inputs in $::env(FAULT_IN)"
}

# 60 gate inputs move onto the register output, on top of its own sinks
set output [[$register findITerm QN] getNet]
foreach iterm $inputs {
  if {[$iterm getNet] ne $output} {
    $iterm disconnect
    $iterm connect $output
  }
}

write_db $::env(FAULT_OUT)
write_expect [list "^ +\[0-9\]+  [quote [$register getName]]/QN$"]
