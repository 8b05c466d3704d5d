Runs
====

One row per run that decided something. Timing is at the slow corner in ns; hold is the worst
hold slack before any hold repair where the stage has none.

=====================  ========  ==============  =====  =====  ======  ========  ===  ===================
run                    commit    stage reached   WNS    TNS    hold    overflow  DRC  area (um2)
=====================  ========  ==============  =====  =====  ======  ========  ===  ===================
first synthesis, S=2   7010c7c   synthesis       -1.55  -      -       -         -    2,140,667 (cells)
first synthesis, S=1   aa3c6be   synthesis       -1.63  -      -       -         -    2,130,562 (cells)
placement, S=2         7010c7c   placement       1.278  0      -0.413  0.0995    -    647,906 (std cells)
placement, S=1         aa3c6be   placement       1.477  0      -0.407  0.0999    -    636,590 (std cells)
routed, ECO            4216358   ECO             1.109  0      0.056   6 edges   0    667,665 (std cells)
whole sign-off         f28b611   sign-off        1.306  0      0.029   -         6    665,490 (cells)
sign-off, frozen RTL   486a85e   sign-off        1.240  0      0.027   -         0    667,398 (cells)
sign-off, bond pads    0ee8d7f   sign-off        1.294  0      0.053   -         0    668,748 (cells)
make signoff, clean    b35c68c   sign-off        1.294  0      0.053   -         0    668,748 (cells)
old tree, new netlist  7dde436   sign-off, part  1.272  0      0.035   -         -    668,120 (cells)
divider at the root    7d690f5   sign-off, part  1.332  0      0.038   -         -    666,302 (cells)
ECO hold margin        352668e   sign-off, part  1.328  0      0.074   -         -    -
sign-off, record       4a0ca01   sign-off        1.328  0      0.074   -         0    666,939 (cells)
release, make signoff  5999e18   sign-off        1.328  0      0.074   -         0    666,939 (cells)
spares, release RTL    0abd2db   ECO             1.234  0      0.077   7 edges   0    685,542 (std cells)
spares, release RTL    0abd2db   sign-off, part  1.428  0      0.037   -         -    -
first synthesis, B     487c282   synthesis       -1.37  -      -       -         -    2,466,553 (cells)
B, first XOR groups    1705e9d   ECO             1.241  0      0.088   6 edges   0    701,770 (std cells)
B, first XOR groups    1705e9d   sign-off, part  1.407  0      0.060   -         -    -
B, west-column XOR     4c63a3d   ECO             1.244  0      0.094   4 edges   0    698,907 (std cells)
B, west-column XOR     4c63a3d   sign-off, part  1.442  0      0.075   -         -    698,907 (cells)
B, sign-off, record    67be05f   sign-off        1.442  0      0.075   -         0    698,907 (cells)
release 1.1, signoff   71cabc1   sign-off        1.442  0      0.075   -         0    698,907 (cells)
crosstalk round        7297c17   ECO             1.244  0      0.096   -         0    699,751 (std cells)
crosstalk round        7297c17   sign-off        1.442  0      0.082   -         0    699,751 (cells)
noise round, repairs   9e26032   ECO             1.244  0      0.096   -         0    702,793 (std cells)
noise round, repairs   9e26032   sign-off, part  1.442  0      0.082   -         -    -
release 1.2, signoff   8069da3   sign-off        1.442  0      0.082   -         0    702,793 (cells)
C, first mapping       7c3c712   sign-off, part  1.442  0      0.082   -         -    702,793 (cells)
C, shared decodes      703f429   sign-off, part  1.442  0      0.082   -         0    702,793 (cells)
C, double spacing      9e2de1e   sign-off, part  1.444  0      0.082   -         -    702,793 (cells)
C, record              3f01835   sign-off        1.444  0      0.082   -         0    702,793 (cells)
C, noise mend, record  38a4e29   sign-off        1.444  0      0.082   -         0    702,793 (cells)
release 1.3, signoff   26c97e3   sign-off        1.444  0      0.082   -         0    702,793 (cells)
release 1.3, 2nd make  26c97e3   sign-off        1.444  0      0.082   -         0    702,793 (cells)
LP, gated synthesis    37527f3   synthesis       -1.34  -      -       -         -    2,434,405 (cells)
LP, first layout       836407f   sign-off        1.308  0      0.089   -         0    680,699 (cells)
LP, test_mode, record  109691d   sign-off        1.308  0      0.089   -         0    680,705 (cells)
LP, noise split        2f4cbde   ECO             1.124  0      0.099   -         0    680,825 (std cells)
release 2.0, signoff   0b5f674   sign-off        1.303  0      0.089   -         0    680,825 (cells)
2.1, gated synthesis   e2802e6   synthesis       -0.35  -      -       -         -    2,466,818 (cells)
2.1, layout, ECO       e2802e6   ECO             1.215  0      0.091   -         0    717,561 (std cells)
2.1, record            44496d2   sign-off        1.397  0      0.083   -         0    717,561 (cells)
2.1, noise repairs     c2b4d61   sign-off, part  -      -      -       -         -    717,575 (std cells)
release 2.1, signoff   c2b4d61   sign-off        1.397  0      0.083   -         0    717,575 (cells)
=====================  ========  ==============  =====  =====  ======  ========  ===  ===================

Records: first_synthesis.rst, placement_1.rst, route_1.rst, signoff_1.rst, rtl_freeze.rst, signoff_2.rst, signoff_3.rst, mutants_1.rst,
signoff_4.rst, mutants_2.rst, clock_structure.rst, signoff_5.rst, worst_paths.rst, release_1.rst, spares_1.rst,
first_synthesis_b.rst, rtl_freeze_b.rst, mutants_3.rst, signoff_6.rst, release_1_1.rst, crosstalk_1.rst, equivalence_crc_1.rst,
release_1_2.rst, crosstalk_2.rst, revision_c_1.rst (with revision_c_mapping.rst), release_1_3.rst,
mutants_4.rst, low_power_1.rst, release_2_0.rst, wobble_1.rst, release_2_1.rst. A part run is
``signoff run --only`` with some of the timing, layout and deck checks; B marks a Revision B run, LP a run
of the low-power layout (release 2.0), 2.1 one of release 2.1's layout, and C a Revision C run, whose area is release 1.2's cells, since the ECO adds none.
``signoff.csv`` holds the main figures of the last whole run of each configuration, written by
``signoff run --record``. The DRC column of a
sign-off row counts the deck's failing rules.
