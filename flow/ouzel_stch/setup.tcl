# ============================================================================
# setup.tcl   Kit files, corners and stage settings of ouzel_stch
# ============================================================================

set design      ouzel_stch
# BUILD_DIR moves a whole run to a folder of its own
set build_dir   build/ouzel_stch
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir  $build_dir/reports
set block_dir   flow/ouzel_stch
set kit_dir     $::env(FLOW_HOME)/platforms/asap7
# Twelve threads leave three cores of the fifteen to the checks that run
# beside the flow; a run repeats exactly only at the same count.
set threads     12
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
# LVT comes first: it gives the flip-flops, tie cells and clock buffers.
set vt_flavours {L R SL}
set vt_names    {L LVT R RVT SL SLVT}

set tech_lef    $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   {}
foreach vt $vt_flavours {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_cells {fakeram_256x64 fakeram7_256x32}
set macro_lefs  {}
set macro_libs  {}
foreach macro $macro_cells {
  lappend macro_lefs $kit_dir/lef/$macro.lef
  lappend macro_libs $kit_dir/lib/NLDM/$macro.lib
}

set tracks_tcl  $kit_dir/openRoad/make_tracks.tcl
set layer_rc    $kit_dir/setRC.tcl
set site        asap7sc7p5t

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
# The SRAM views are typical only, so every corner carries the same file and
# the SDC derates them.
set corners      {ss tt ff}
set corner_tag   {ss SS tt TT ff FF}
set corner_libs  [dict create]

foreach {corner tag} $corner_tag {
  set files {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  dict set corner_libs $corner [concat $files $macro_libs]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the small xp cells crowd the pins.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set flop_cell     DFFHQNx1_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set buffer_cell   {BUFx2_ASAP7_75t_L A Y}
set tap_cell      TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period  889
set synth_vt      {L R SL}
set synth_driver  BUFx2_ASAP7_75t_L
set synth_load    3.898

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze: the repeatable netlist of the frozen
# RTL (58,354 cells, 7,813.8 um2) and the SRAMs (5,969.0 um2) filled 54 % of
# a 134.730 x 190.080 um core, 2,495 sites by 704 rows, with 1.08 um margins.
# The floorplan takes it as given, so that no later netlist moves it.
set die_width     136.890
set die_height    192.240
set core_margin   1.08
# planned start utilization of the fixed core, and its tolerance in points
set utilization   0.54
set utilization_tolerance 0.03
set macro_halo    2.16
set bank_channel  14.0
set edge_band     10.0

set pin_layer_h   M4
set pin_layer_v   M5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M1 carries cell pins and rails only; M8 and M9 belong to the top.
set signal_layers M2-M7
set clock_layers  M4-M7
set layer_adjust  0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.62
set place_corner  ss
# Setup margins of the repairs before routing. In full-2 the tree took
# 26 ps from the placed slack and global routing another 20, so placement
# repairs to +20 ps with ideal clocks, the tree stage to +10 ps and global
# routing to +5 ps, and detailed routing starts near timing closure.
set place_setup_margin 20
set cts_setup_margin   10
set grt_setup_margin   5

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
set stage_corners      {ss ff}
set clock_buffers      {BUFx12_ASAP7_75t_L}
set clock_wire_layer   M5
# Leaves are filled to the slew cap, which the leaf wire on M2 and M3
# sets rather than the buffer (specification, section 5.5).
set clock_tree_buffer  BUFx6f_ASAP7_75t_L
set clock_leaf_buffer  BUFx6f_ASAP7_75t_L
set leaf_cluster_size  24
set leaf_cluster_span  30
set leaf_wire_layer    M3
set leaf_slew_target   45.0
# delay cells from the fastest to the slowest, about 20 to 40 ps at SS
# into one clock pin, and the one tried first
set delay_cells        {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                        BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set delay_cell_start   3
set port_skew_limit    30
# one-sided limits at SS on the input capture registers: prefix, earliest
set port_early_limits  {m_axi_ 0 desc_ 20 pix_ 20}
# kept inside those limits at the clock stage, for the routed wire
set port_skew_margin   2
set gate_balance_limit 5
set late_port_limit    8
set hold_margin        12
set hold_cells         HB*xp67_ASAP7_75t_*
# Detailed routing starts only from a global route whose timing is nearly
# met. In full-2 the final setup came out 10 ps better than at global route.
set route_setup_floor  -50
set route_hold_floor   -5
set rcx_rules          $kit_dir/rcx_patterns.rules
set klayout_tech       $kit_dir/KLayout/asap7.lyt
set cell_gds           {}
set fill_cells         {}
foreach vt $vt_flavours {
  lappend cell_gds   $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
