# Synthesis of the low-power layout (release 2.0) reads this file after release 1.2's functional
# constraints. The layout's stages and sign-off read release 1.2's files alone.
#
# Synthesis turns an enable into a clock gate only where the registers' asynchronous clear is timed. The
# core's clears come from the reset synchronizers, whose rst_n inputs carry the 20 ns bound of the
# functional constraints (a path exception), and from test_mode through the synchronizers' test
# multiplexers, which has no input delay. With either, synthesis keeps every enable of those registers as
# a multiplexer. Here the bound gives way to a plain path of one period from rst_n, and test_mode gets an
# input delay, so that the clears count as timed. Both change only what synthesis times: the reset
# nets and the test multiplexers are buffered by the layout and timed by sign-off with the 20 ns bound
# and test_mode held at 0, as in release 1.2.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay -clock clk -max 0.0 [get_ports {rst_n test_mode}]

# A gate's clock pin sits above its registers' leaves in the tree, about 0.5 ns earlier at the slow
# corner for a gate and four buffers, so enable paths get that much less time than data paths.
set_clock_gating_check -setup 0.6
