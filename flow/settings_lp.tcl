# The low-power layout's settings (release 2.0), read after flow/settings.tcl: release 1.2's outline,
# pad ring, pad order, floorplan, spare grid and stages, with the clock gates that synthesis put in.

# The kit's latch-based clock gate with test enable is allowed in this layout alone; release 1.2's list
# bars it, and only the MBIST gate's wrapper instances it there.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells sg13g2_slgcp_1]

# Every gate that synthesis made takes the shift enable on its test enable once the chains are stitched,
# so that its registers shift in shift mode. Synthesis ties that pin low; the MBIST gate keeps its own.
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_test_pin SCE

# Release 1.2's last noise repairs name nets of its own netlist, which this layout does not have. These
# are release 2.1's, from the noise check with SPICE refinement on sign-off's parasitics of the layout
# that the noise round gave (runs/wobble_1.rst): a split run of the SRAM BIST nets and an inverter
# beside it, each held high through 670 and 1,210 ohms against 124 and 92 fF of coupling, stayed 1.32
# and 1.19 times over their threshold at fast. Drivers of four times the strength hold them instead.
set noise_repairs {
    {noise_split7040 sg13g2_buf_4 sg13g2_buf_8}
    {net2137 sg13g2_inv_2 sg13g2_inv_8}
}

# test_mode is held at 0 in func and mbist and at 1 in shift, so no mode times its fan-out. An inverter
# that synthesis built behind it, for this layout's gating, drove 0.35 pF of routed wire to the scan
# gates and clock muxes at 2.57 ns of slew against the limit of 2.507 ns at sign-off.
set static_test_inputs {test_mode}
set static_slew_margin 20

# The noise round's buffer alone left four victims over their threshold in ngspice on sign-off's
# parasitics, all among the longest (1,150 to 1,450 um of routed wire, BIST nets of the SRAMs across
# the band), so every victim over 1,000 um also gets a buffer at the middle of its loads.
set noise_split_length 1000
