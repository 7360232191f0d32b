# ============================================================================
# pdn.tcl   Power grid of ouzel_stch, M1 to M7
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The M7 straps are the block's supply pins. The top's M8 and M9 mesh feeds
# them at its crossings and leaves M1 to M7 to the block.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm that the
# kit's DRC deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAMs bring VDD and VSS as M4 bars across their width. M5 straps cross
# every bar and join the M6 straps of the core grid above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
