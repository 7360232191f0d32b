# ============================================================================
# ports.tcl   Port buffers that buffer_ports leaves out
# ============================================================================

# Give every input port that switches a buffer of its own. buffer_ports
# skips inputs held by case analysis and ports that drove nothing when it
# ran, such as scan_in before the chains are stitched.
proc buffer_unbuffered_inputs {cell skip} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip || $net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
      continue
    }
    set bbox [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name "input_[string map {[ _ ] {}} [$bterm getName]]"
    incr added
  }
  puts "buffer_unbuffered_inputs: $added input buffers added"
}
