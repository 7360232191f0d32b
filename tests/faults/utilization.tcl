# ============================================================================
# utilization.tcl   Spare cells filling the core to 70 %
# ============================================================================

source tests/faults/common.tcl

read_db $::env(FAULT_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Area the check counts
# ----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The cells stack at the core origin, unconnected. Only their area matters.
set spare [$db findMaster BUFx24_ASAP7_75t_R]
set size  [expr {[$spare getWidth] * double([$spare getHeight])}]
set count [expr {int(ceil((0.70 * $core_area - $used) / $size))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $spare fault_spare_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

write_db $::env(FAULT_OUT)
write_expect [list "^utilization of the core +(7\[0-9\]|\[89\]\[0-9\])\\.\[0-9\] %"]
