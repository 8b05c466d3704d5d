// Environment of the front end miter for mutant 99 of the second draw: the chip's clock and reset
// logic and its register file with the SPI shift logic drive channel CHANNEL's front end as in
// berneray_core. Every input of the chip that reaches them is free in every step, spi_sclk at any
// rate against clk, rst_n with pulses of any length and test_mode included. Assumed are only that clk
// toggles in every step and that rst_n is low in the first. The miter's trigger, any difference at the
// front ends' outputs or registers (pin_valid aside), must never rise.
module seed2_mutant_99 #(
  parameter int unsigned CHANNEL = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             test_mode,
  input logic             spi_sclk,
  input logic             spi_cs_n,
  input logic             spi_mosi,
  input logic             mbist_hold,
  input logic [1:0]       efm_data,
  input logic             efm_valid,
  input logic [3:0]       efm_locked,
  input logic [3:0]       efm_sync_lost,
  input logic [3:0][7:0]  subcode,
  input logic [3:0]       atip_locked,
  input logic [3:0]       atip_crc_error,
  input logic [3:0]       atip_realigned,
  input logic [3:0][23:0] atip_time,
  input logic [3:0]       overrun,
  input logic [3:0]       c1_unclean,
  input logic [3:0]       c2_failed,
  input logic             mbist_busy,
  input logic             mbist_done,
  input logic             mbist_fail,
  input logic             mbist_refused,
  input logic [7:0]       mbist_fail_map
);
  logic       clk_io;
  logic       rst_core_n;
  logic       rst_io_n;
  logic       rst_spi_n;
  logic       spi_clk;
  logic [3:0] channel_reset;
  logic [3:0] channel_soft_reset;
  logic       trigger;
  logic       gold_core_valid;

  clock_reset u_clock_reset (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n),
    .channel_reset(channel_reset), .mbist_hold(mbist_hold), .clk_io(clk_io), .clk_io_out(),
    .spi_clk(spi_clk), .rst_core_n(rst_core_n), .rst_io_n(rst_io_n), .rst_spi_n(rst_spi_n),
    .io_strobe(), .channel_soft_reset(channel_soft_reset));

  spi_regs u_spi_regs (
    .clk(clk), .rst_n(rst_core_n), .clk_io(clk_io), .rst_io_n(rst_io_n), .spi_clk(spi_clk),
    .rst_spi_n(rst_spi_n), .rst_hold_n(rst_n), .spi_mosi(spi_mosi), .spi_miso(), .irq(),
    .channel_reset(channel_reset), .channel_soft_reset(channel_soft_reset), .channel_speed(),
    .efm_locked(efm_locked), .efm_sync_lost(efm_sync_lost), .subcode(subcode),
    .atip_locked(atip_locked), .atip_crc_error(atip_crc_error), .atip_realigned(atip_realigned),
    .atip_time(atip_time), .overrun(overrun), .c1_unclean(c1_unclean), .c2_failed(c2_failed),
    .atip_custom(), .atip_generator(), .atip_check_mask(), .atip_sync(), .mbist_start(),
    .mbist_busy(mbist_busy), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
    .mbist_refused(mbist_refused), .mbist_fail_map(mbist_fail_map));

  miter u_miter (
    .in_clk(clk), .in_clk_io(clk_io), .in_rst_n(rst_core_n), .in_rst_io_n(rst_io_n),
    .in_channel_reset(channel_soft_reset[CHANNEL]), .in_efm_data(efm_data), .in_efm_valid(efm_valid),
    .trigger(trigger), .gold_core_valid(gold_core_valid));

  logic first = 1'b1;
  always @($global_clock) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  always @($global_clock) begin
    if (!first) begin
      assume (clk != $past(clk));
      assert (!trigger);
      // reach: the channel has left soft reset through an SPI write and the front end takes words
      cover (gold_core_valid && !channel_soft_reset[CHANNEL] && !$past(channel_soft_reset[CHANNEL]));
    end
  end
endmodule
