// ============================================================================
// lint.vlt   Verilator waivers for the datapath units
// ============================================================================

`verilator_config

// The last Horner stage carries u, which no later stage reads.
lint_off -rule UNUSEDSIGNAL -file "*rtl/ouzel_project.sv" -match "*final_pass*"
