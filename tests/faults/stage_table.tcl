# ============================================================================
# stage_table.tcl   Logic in front of rotate_r2 taken out
# ============================================================================

source tests/faults/common.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Every rotate_r2 register takes its D from its own QN, so the stage keeps
# its registers but its paths shrink to one clock-to-output delay.
set stage   rotate_r2
set rewired 0
foreach inst [$block getInsts] {
  set leaf [lindex [split [$inst getName] ./] end]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || ![string match ${stage}_* $leaf]} {
    continue
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block fault_loop_$rewired]
  }
  set input [$inst findITerm D]
  $input disconnect
  $input connect [$output getNet]
  incr rewired
}
if {$rewired == 0} {
  error "stage_table.tcl: no $stage register in $::env(FAULT_IN)"
}

write_db $::env(FAULT_OUT)
write_expect [list "^$stage .*below the floor"]
