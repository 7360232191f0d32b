# ============================================================================
# place.tcl   Scan swap, placement and timing repair of ouzel_stch
# ============================================================================

source flow/ouzel_stch/setup.tcl
source flow/lib/session.tcl
source flow/lib/geometry.tcl
source flow/lib/ports.tcl
source flow/lib/reports.tcl

open_stage 2_floorplan $place_corner
read_constraints func
set_dont_use $dont_use
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
# Every plain flip-flop becomes its scan twin before placement, so the
# placer sees the final cell sizes.
set scan_swap flow/scan/swap.tcl
if {![file exists $scan_swap]} {
  error "place.tcl: $scan_swap is missing, the scan flip-flops cannot be swapped in"
}
source $scan_swap
step_done scan_swap

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports skips scan_en, which the SDC holds by case analysis, so its
# buffer is inserted by hand. The clock ports get their buffers from the tree.
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
buffer_unbuffered_inputs [lindex $buffer_cell 0] {clk apb_clk}
step_done port_buffers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
step_done global_placement

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------
# Chains are ordered by location once the flops have their places.
set scan_stitch flow/scan/stitch.tcl
if {![file exists $scan_stitch]} {
  error "place.tcl: $scan_stitch is missing, the scan chains cannot be stitched"
}
source $scan_stitch
estimate_parasitics -placement
buffer_unbuffered_inputs [lindex $buffer_cell 0] {clk apb_clk}
global_connect
step_done scan_stitch

# A legal placement here lets the CI gate check every cell on the rails.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
save_stage 3_1_global
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global"} {
  exit
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate. Its case analysis hides
# the net from repair_design, so it is lifted while the buffer tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
step_done repair_design

# ----------------------------------------------------------------------------
# Setup repair at the slow corner, clocks still ideal
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -verbose
step_done repair_timing
# optimize_mirroring is left out. The installed command takes nets of equal
# wire length in the order of their addresses, so full-6 flipped three
# pass-through flip-flops against full-5 from the same inputs, and the
# layouts diverged from there (OpenROAD pull request "dpl: make
# optimize_mirroring deterministic").
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 3_place
step_done legalize

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_timing_report $report_dir/place_timing.txt
write_congestion_report $report_dir/place_congestion.txt
write_layout_image $report_dir/place.png
step_done reports
