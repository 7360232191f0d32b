# ============================================================================
# func.sdc   Functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 889  [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off, so every SDFH takes D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist only at the typical corner, so they get twice the
# on-chip variation margin at the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_clk]

# pass-through
set_input_delay  {*}$core_outside -max 444 [get_ports pt_in_*]
set_input_delay  {*}$core_outside -min 0   [get_ports pt_in_*]
set_output_delay {*}$core_outside -max 400 [get_ports pt_out_*]
set_output_delay {*}$core_outside -min 0   [get_ports pt_out_*]

# tile fill, AXI4 read master
set_input_delay  {*}$core_outside -max 356 [get_ports -filter "direction == input" m_axi_*]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core_outside -max 356 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" m_axi_*]

# row descriptor
set_input_delay  {*}$core_outside -max 400 [get_ports {desc_data* desc_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {desc_data* desc_valid}]
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0   [get_ports desc_ready]

# pixel out, AXI4-Stream
set_input_delay  {*}$core_outside -max 400 [get_ports pix_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports pix_tready]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" pix_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" pix_*]

# control, APB4
set_input_delay  {*}$apb_outside -max 2000 [get_ports -filter "direction == input" apb_p*]
set_input_delay  {*}$apb_outside -min 0    [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_outside -max 2000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb_outside -min 0    [get_ports -filter "direction == output" apb_p*]

# scan, chains 0 to 6 on clk and chain 7 on apb_clk
set_input_delay  {*}$core_outside -max 400  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 400  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$apb_outside  -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside  -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside  -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside  -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n reaches only the clk reset synchronizer and, through its asynchronous
# set, the handshake outputs. Its delay is bounded to one clk period and its
# removal is not checked, because the synchronizer releases on a clock edge.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n reaches only the apb_clk reset synchronizer, bounded to one
# apb_clk period for the same reason.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and apb_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or
# data held stable while a synchronized request or acknowledge is up, so the
# path is bounded to one clk period, which keeps the bits of a held word
# within one sampling edge, and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
