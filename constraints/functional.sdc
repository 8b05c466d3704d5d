# Functional timing of the Berneray-CIRC chip, shared by the func and mbist modes

# core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# I/O clock, clk divided by two. It is defined on the clock buffer behind the divider and its test mux,
# because the tree builder can't start a generated clock on the divider register's own output.
set io_clock_pin [get_pins u_core.u_clock_reset.u_io_clock_buffer.u_cell/X]
create_generated_clock -name clk_io -source [get_ports clk] -divide_by 2 $io_clock_pin
set_clock_uncertainty -setup 0.6 [get_clocks clk_io]
set_clock_uncertainty -hold 0.05 [get_clocks clk_io]

# forwarded I/O clock on its pad, the board's reference for the west and east pads
create_generated_clock -name clk_io_out -source $io_clock_pin -master_clock clk_io -divide_by 1 [get_ports clk_io_out]
set_clock_uncertainty -setup 0.6 [get_clocks clk_io_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_io_out]

# SPI clock, asynchronous to clk
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# Test logic is off in functional operation. The scan ports are gated by test_mode, so their paths end
# at the gates here. test_mode takes 14 endpoints out of timing (the scan outputs and their bond pads,
# the four chain heads, the mbist clock gate's test enable and its own bond pad).
set_case_analysis 0 [get_ports test_mode]

# Scan is off in functional operation, which takes 5,611 endpoints out of timing (the scan enable of
# every scan flop, spares too, the port's bond pad and an antenna diode on its net).
set_case_analysis 0 [get_ports scan_en]

# derates and design rules
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# board: every pin is a pad, so inputs get a board slew and outputs the board's load
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# Every port is a pad, so its budget counts from the clock's edge at the clock's own pin and the
# delays name the clock alone, with no reference register.
# west: EFM and wobble from the analog front ends
set west_inputs [get_ports {efm_data[*] efm_valid[*] wobble[*]}]
set_input_delay -clock clk_io_out -max 10.0 $west_inputs
set_input_delay -clock clk_io_out -min 2.0 $west_inputs

# east: host bus and interrupt, registered on clk_io at their pads
set east_outputs [get_ports {host_data[*] host_chan[*] host_strobe host_frame host_status[*] irq}]
set_output_delay -clock clk_io_out -max 8.0 $east_outputs
set_output_delay -clock clk_io_out -min 0.0 $east_outputs

# north: SPI mode 0, MOSI and CS_N launched on the falling edge, MISO captured on the rising edge
set_input_delay -clock spi_sclk -clock_fall -max 10.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# The chip reset is asynchronous. It takes an arrival on clk only so that the timer follows it, and a
# bound of its 10 ns budget plus one core period into the reset synchronizers, the divider's clear
# synchronizer and the SPI slave's resets (the holding registers directly, the shift logic through the
# SPI reset gate). That is 50 endpoints: 4 reset synchronizer flops, the divider synchronizer's first
# stage, 24 holding registers and 21 shift-logic flops.
set_input_delay -clock clk -max 10.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set reset_inputs [get_pins {u_core.u_clock_reset.u_*_reset_sync.u_*_stage/RESET_B
    u_core.u_clock_reset.u_divider_sync.u_first_stage/D u_core.u_spi_regs.u_spi_slave.*/RESET_B}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_inputs
set_false_path -hold -from [get_ports rst_n] -to $reset_inputs

# SPI requests cross into clk as toggles through 2-flop synchronizers. The address and data wait in
# holding registers that stay unchanged for 16 SCLK periods after the toggle, so the register file
# takes them without synchronizing each bit. Both are bounded to one core period. That is 226
# endpoints: the 2 synchronizers' first stages and 224 register-file flops behind the holding registers,
# the ATIP check's registers among them.
set register_file_inputs [get_pins -filter "full_name !~ u_core.u_spi_regs.u_spi_slave.*" u_core.u_spi_regs.*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to $register_file_inputs
set_false_path -hold -from [get_clocks spi_sclk] -to $register_file_inputs

# The read data waits in clk registers that the SPI logic samples seven and a half SCLK periods after
# the request. spi_armed opens the SPI reset gate, but it rises only while spi_cs_n is high and holds
# the shift logic in reset, so its change never meets an SCLK edge. Both are bounded to one core period.
# That is 22 endpoints: spi_miso and the resets of the 21 shift-logic flops.
set spi_returns [get_cells {u_core.u_spi_regs.read_data* u_core.u_clock_reset.spi_armed*}]
set spi_return_inputs [get_pins {u_core.u_spi_regs.u_spi_slave.spi_miso*/D u_core.u_spi_regs.u_spi_slave.*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -from $spi_returns -to $spi_return_inputs
set_false_path -hold -from $spi_returns -to $spi_return_inputs

# spi_cs_n also goes straight from its pad into the clk synchronizer that arms the SPI reset. Its bound
# is the pin's own 10 ns budget plus one core period, and it ends at that synchronizer's first stage
# alone.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# The scan chains pass between SPI and core registers, so some scan inputs are fed from the other
# clock. These links shift only in the shift mode, where both ends are on clk, and are idle here with
# scan_en low. They are bounded to one core period like the other crossings. Each link is one endpoint
# and the stitch sets how many there are, and before the chains are stitched in the layout there is no
# scan input to name.
set spi_scan_inputs [get_pins -quiet u_core.u_spi_regs.u_spi_slave.*/SCD]
set core_scan_inputs [get_pins -quiet -filter "full_name !~ u_core.u_spi_regs.u_spi_slave.*" */SCD]
if {[llength $spi_scan_inputs]} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to $core_scan_inputs
    set_false_path -hold -from [get_clocks spi_sclk] -to $core_scan_inputs
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to $spi_scan_inputs
    set_false_path -hold -from [get_clocks clk] -to $spi_scan_inputs
}
