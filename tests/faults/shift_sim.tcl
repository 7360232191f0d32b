# ============================================================================
# shift_sim.tcl   One scan flop bypassed in its chain
# ============================================================================

source tests/faults/common.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flop inside a chain
# ----------------------------------------------------------------------------
# The bypassed flop needs a scan flop on each side, so the chain shortens
# by exactly one.
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

set bypassed ""
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set input  [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$input getFirstOutput] getInst]
  set next   [scan_sink $output]
  if {[regexp {^SDFH} [[$driver getMaster] getName]] && $next ne ""} {
    set bypassed $inst
    break
  }
}
if {$bypassed eq ""} {
  error "shift_sim.tcl: no scan flop between two others in $::env(FAULT_IN)"
}

$next disconnect
$next connect $input
puts "bypassed [$bypassed getName]"

write_db $::env(FAULT_OUT)
write_expect [list {^FAIL chain [0-9]+: [1-9][0-9]* errors}]
