# ============================================================================
# vt_share.tcl   Logic cells swapped to SLVT up to 40 %
# ============================================================================

source tests/faults/common.tcl

read_db $::env(FAULT_IN)
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count as the check does
# ----------------------------------------------------------------------------
set total 0
set slvt  0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
    incr slvt
  } elseif {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    lappend others $inst $stem
  }
}

# ----------------------------------------------------------------------------
# Swap to the SLVT twin
# ----------------------------------------------------------------------------
set target [expr {int(ceil(0.40 * $total))}]
foreach {inst stem} $others {
  if {$slvt >= $target} {
    break
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
if {$slvt < $target} {
  error "vt_share.tcl: only $slvt of $total cells could be made SLVT"
}

write_db $::env(FAULT_OUT)
write_expect [list "^SLVT +$slvt "]
