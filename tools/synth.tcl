# Synthesis of the Berneray-CIRC chip top with its pads
# gatesyn tools/synth.tcl OUTPUT_FOLDER SDC_FILES RTL_FILES [CLOCK_GATING_SCRIPT]
# The low-power layout names tools/clock_gating.tcl as the fourth word; release 1.2 and Revision C name none.

lassign $argv output sdc_files rtl_files clock_gating
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 8

# slow corner views; the SRAM's last, as the first library sets the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty flow/views/bondpad_70x70.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Pads are instantiated by the top and never used as buffers; the clock gate cell is reserved for the
# clock_gate wrapper, which instantiates it.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Every register of the text stays, under its own name and polarity, so that sign-off's register
# pairing and the equivalence check follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top berneray {*}$rtl_files
foreach sdc $sdc_files {
    read_sdc $sdc
}
if {$clock_gating ne ""} {
    source $clock_gating
}

# The scan gates stay for the stitch, which joins the chains at their pins.
set_dont_touch [get_cells -quiet {u_core.u_scan_*_gate_*.u_cell}]

synthesize -stages $output/stages
# the equivalence check of a gated netlist follows the gates by these hints, which hold the stages too
if {$clock_gating ne ""} {
    write_hints $output/hints
}
report_results
report_cell_usage
write_netlist $output/berneray.v
