// Berneray-CIRC core: four channels, the shared decoder, host bus, SPI registers and MBIST
module berneray_core
  import berneray_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] efm_data,
  input  logic [3:0] efm_valid,
  input  logic [3:0] wobble,
  output logic [7:0] host_data,
  output logic [1:0] host_chan,
  output logic       host_strobe,
  output logic       host_frame,
  output logic [1:0] host_status,
  output logic       irq,
  output logic       clk_io_out,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic [3:0] scan_in,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic [3:0] scan_out
);

  localparam int S = RS_SYMBOLS_PER_CYCLE;

  if ((RS_SYMBOLS_PER_CYCLE != 1) && (RS_SYMBOLS_PER_CYCLE != 2)) begin : g_symbols_per_cycle_check
    $error("RS_SYMBOLS_PER_CYCLE must be 1 or 2");
  end

  // Clocks and resets
  logic       clk_io;
  logic       spi_clk;
  logic       rst_core_n;
  logic       rst_io_n;
  logic       rst_spi_n;
  logic       io_strobe;
  logic [3:0] channel_reset;
  logic [3:0] channel_soft_reset;
  logic       mbist_hold;

  // Slot schedule
  logic [ROUND_CYCLE_WIDTH-1:0] round_cycle;

  // Front end to deinterleave and wobble
  logic [3:0]       frame_start;
  logic [3:0]       frame_inserted;
  logic [3:0]       symbol_valid;
  logic [3:0][7:0]  symbol_data;
  logic [3:0]       symbol_erasure;
  logic [3:0][4:0]  symbol_lane;
  logic [3:0][7:0]  subcode;
  logic [3:0]       efm_locked;
  logic [3:0]       efm_sync_lost;

  // Wobble and ATIP
  logic [3:0][4:0]  channel_speed;
  logic [3:0][31:0] atip_tag;
  logic [3:0][23:0] atip_time;
  logic [3:0]       atip_locked;
  logic [3:0]       atip_crc_error;
  logic [3:0]       atip_realigned;
  logic             atip_custom;
  logic [13:0]      atip_generator;
  logic [13:0]      atip_check_mask;
  logic [7:0]       atip_sync;

  // Deinterleave status
  logic [3:0]       overrun;
  logic [3:0]       c1_unclean;
  logic [3:0]       c2_failed;

  // Channel side of the arbiter
  logic [3:0]               channel_c1_in_valid;
  logic [3:0]               channel_c1_in_first;
  logic [3:0][S-1:0][7:0]   channel_c1_in_symbol;
  logic [3:0][S-1:0]        channel_c1_in_erasure;
  logic [3:0]               channel_c1_out_valid;
  logic [3:0]               channel_c1_out_first;
  logic [3:0][S-1:0][7:0]   channel_c1_out_symbol;
  logic [3:0]               channel_c1_out_flag;
  logic [3:0][1:0]          channel_c1_result;
  logic [3:0]               channel_c2_in_valid;
  logic [3:0]               channel_c2_in_first;
  logic [3:0][S-1:0][7:0]   channel_c2_in_symbol;
  logic [3:0][S-1:0]        channel_c2_in_flag;
  logic [3:0]               channel_c2_out_valid;
  logic [3:0]               channel_c2_out_first;
  logic [3:0][S-1:0][7:0]   channel_c2_out_symbol;
  logic [3:0][S-1:0]        channel_c2_out_flag;
  logic [3:0][S-1:0]        channel_c2_out_c1_flag;
  logic [3:0][1:0]          channel_c2_result;

  // Decoder side of the arbiter
  logic                     c1_in_valid;
  logic                     c1_in_first;
  logic [S-1:0][7:0]        c1_in_symbol;
  logic [S-1:0]             c1_in_erasure;
  logic                     c1_out_valid;
  logic                     c1_out_first;
  logic [S-1:0][7:0]        c1_out_symbol;
  logic                     c1_out_flag;
  logic [1:0]               c1_result;
  logic                     c2_in_valid;
  logic                     c2_in_first;
  logic [S-1:0][7:0]        c2_in_symbol;
  logic [S-1:0]             c2_in_flag;
  logic                     c2_out_valid;
  logic                     c2_out_first;
  logic [S-1:0][7:0]        c2_out_symbol;
  logic [S-1:0]             c2_out_flag;
  logic [1:0]               c2_result;

  // Deinterleave to output multiplexer
  logic [3:0]       output_valid;
  logic [3:0]       output_first;
  logic [3:0][7:0]  output_data;
  logic [3:0][1:0]  output_flags;
  logic [3:0][31:0] output_tag;
  logic [3:0][7:0]  output_status;

  // MBIST
  logic                                   bist_mode;
  logic                                   bist_access;
  logic                                   bist_write;
  logic [SRAM_ADDRESS_WIDTH-1:0]          bist_address;
  logic [SRAM_DATA_WIDTH-1:0]             bist_write_data;
  logic [SRAMS-1:0][SRAM_DATA_WIDTH-1:0]  bist_read_data;
  logic                                   mbist_start;
  logic                                   mbist_busy;
  logic                                   mbist_done;
  logic                                   mbist_fail;
  logic                                   mbist_refused;
  logic [SRAMS-1:0]                       mbist_fail_map;

  // Scan ports
  // The scan stitch runs chain i from u_scan_in_gate_<i> to u_scan_out_gate_<i>, so both
  // gates are kit cells that synthesis keeps. Until then the chains are empty.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_chain_in;
  logic       scan_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] scan_chain_out;

  assign scan_enable = scan_en;
  assign scan_chain_out = 4'b0000;

  scan_gate u_scan_in_gate_0 (.a(scan_in[0]), .b(test_mode), .y(scan_chain_in[0]));
  scan_gate u_scan_in_gate_1 (.a(scan_in[1]), .b(test_mode), .y(scan_chain_in[1]));
  scan_gate u_scan_in_gate_2 (.a(scan_in[2]), .b(test_mode), .y(scan_chain_in[2]));
  scan_gate u_scan_in_gate_3 (.a(scan_in[3]), .b(test_mode), .y(scan_chain_in[3]));
  scan_gate u_scan_out_gate_0 (.a(scan_chain_out[0]), .b(test_mode), .y(scan_out[0]));
  scan_gate u_scan_out_gate_1 (.a(scan_chain_out[1]), .b(test_mode), .y(scan_out[1]));
  scan_gate u_scan_out_gate_2 (.a(scan_chain_out[2]), .b(test_mode), .y(scan_out[2]));
  scan_gate u_scan_out_gate_3 (.a(scan_chain_out[3]), .b(test_mode), .y(scan_out[3]));

  clock_reset u_clock_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .channel_reset      (channel_reset),
    .mbist_hold         (mbist_hold),
    .clk_io             (clk_io),
    .clk_io_out         (clk_io_out),
    .spi_clk            (spi_clk),
    .rst_core_n         (rst_core_n),
    .rst_io_n           (rst_io_n),
    .rst_spi_n          (rst_spi_n),
    .io_strobe          (io_strobe),
    .channel_soft_reset (channel_soft_reset)
  );

  slot_timer u_slot_timer (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .io_strobe   (io_strobe),
    .round_cycle (round_cycle)
  );

  // Channel 0
  efm_frontend u_frontend_0 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .clk_io         (clk_io),
    .rst_io_n       (rst_io_n),
    .channel_reset  (channel_soft_reset[0]),
    .efm_data       (efm_data[1:0]),
    .efm_valid      (efm_valid[0]),
    .frame_start    (frame_start[0]),
    .frame_inserted (frame_inserted[0]),
    .symbol_valid   (symbol_valid[0]),
    .symbol_data    (symbol_data[0]),
    .symbol_erasure (symbol_erasure[0]),
    .symbol_lane    (symbol_lane[0]),
    .subcode        (subcode[0]),
    .efm_locked     (efm_locked[0]),
    .efm_sync_lost  (efm_sync_lost[0])
  );

  wobble_atip u_wobble_0 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .clk_io          (clk_io),
    .rst_io_n        (rst_io_n),
    .channel_reset   (channel_soft_reset[0]),
    .wobble          (wobble[0]),
    .speed           (channel_speed[0]),
    .frame_start     (frame_start[0]),
    .efm_locked      (efm_locked[0]),
    .atip_custom     (atip_custom),
    .atip_generator  (atip_generator),
    .atip_check_mask (atip_check_mask),
    .atip_sync       (atip_sync),
    .atip_tag        (atip_tag[0]),
    .atip_time       (atip_time[0]),
    .atip_locked     (atip_locked[0]),
    .atip_crc_error  (atip_crc_error[0]),
    .atip_realigned  (atip_realigned[0])
  );

  circ_deinterleave #(
    .CHANNEL (0)
  ) u_deinterleave_0 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .channel_reset     (channel_soft_reset[0]),
    .round_cycle       (round_cycle),
    .frame_start       (frame_start[0]),
    .frame_inserted    (frame_inserted[0]),
    .symbol_valid      (symbol_valid[0]),
    .symbol_data       (symbol_data[0]),
    .symbol_erasure    (symbol_erasure[0]),
    .symbol_lane       (symbol_lane[0]),
    .atip_tag          (atip_tag[0]),
    .c1_in_valid       (channel_c1_in_valid[0]),
    .c1_in_first       (channel_c1_in_first[0]),
    .c1_in_symbol      (channel_c1_in_symbol[0]),
    .c1_in_erasure     (channel_c1_in_erasure[0]),
    .c1_out_valid      (channel_c1_out_valid[0]),
    .c1_out_first      (channel_c1_out_first[0]),
    .c1_out_symbol     (channel_c1_out_symbol[0]),
    .c1_out_flag       (channel_c1_out_flag[0]),
    .c1_result         (channel_c1_result[0]),
    .c2_in_valid       (channel_c2_in_valid[0]),
    .c2_in_first       (channel_c2_in_first[0]),
    .c2_in_symbol      (channel_c2_in_symbol[0]),
    .c2_in_flag        (channel_c2_in_flag[0]),
    .c2_out_valid      (channel_c2_out_valid[0]),
    .c2_out_first      (channel_c2_out_first[0]),
    .c2_out_symbol     (channel_c2_out_symbol[0]),
    .c2_out_flag       (channel_c2_out_flag[0]),
    .c2_out_c1_flag    (channel_c2_out_c1_flag[0]),
    .c2_result         (channel_c2_result[0]),
    .output_valid      (output_valid[0]),
    .output_first      (output_first[0]),
    .output_data       (output_data[0]),
    .output_flags      (output_flags[0]),
    .output_tag        (output_tag[0]),
    .output_status     (output_status[0]),
    .overrun           (overrun[0]),
    .c1_unclean        (c1_unclean[0]),
    .c2_failed         (c2_failed[0]),
    .bist_mode         (bist_mode),
    .bist_access_a     (bist_access),
    .bist_write_a      (bist_write),
    .bist_address_a    (bist_address),
    .bist_write_data_a (bist_write_data),
    .read_data_a       (bist_read_data[0]),
    .bist_access_b     (bist_access),
    .bist_write_b      (bist_write),
    .bist_address_b    (bist_address),
    .bist_write_data_b (bist_write_data),
    .read_data_b       (bist_read_data[1])
  );

  // Channel 1
  efm_frontend u_frontend_1 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .clk_io         (clk_io),
    .rst_io_n       (rst_io_n),
    .channel_reset  (channel_soft_reset[1]),
    .efm_data       (efm_data[3:2]),
    .efm_valid      (efm_valid[1]),
    .frame_start    (frame_start[1]),
    .frame_inserted (frame_inserted[1]),
    .symbol_valid   (symbol_valid[1]),
    .symbol_data    (symbol_data[1]),
    .symbol_erasure (symbol_erasure[1]),
    .symbol_lane    (symbol_lane[1]),
    .subcode        (subcode[1]),
    .efm_locked     (efm_locked[1]),
    .efm_sync_lost  (efm_sync_lost[1])
  );

  wobble_atip u_wobble_1 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .clk_io          (clk_io),
    .rst_io_n        (rst_io_n),
    .channel_reset   (channel_soft_reset[1]),
    .wobble          (wobble[1]),
    .speed           (channel_speed[1]),
    .frame_start     (frame_start[1]),
    .efm_locked      (efm_locked[1]),
    .atip_custom     (atip_custom),
    .atip_generator  (atip_generator),
    .atip_check_mask (atip_check_mask),
    .atip_sync       (atip_sync),
    .atip_tag        (atip_tag[1]),
    .atip_time       (atip_time[1]),
    .atip_locked     (atip_locked[1]),
    .atip_crc_error  (atip_crc_error[1]),
    .atip_realigned  (atip_realigned[1])
  );

  circ_deinterleave #(
    .CHANNEL (1)
  ) u_deinterleave_1 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .channel_reset     (channel_soft_reset[1]),
    .round_cycle       (round_cycle),
    .frame_start       (frame_start[1]),
    .frame_inserted    (frame_inserted[1]),
    .symbol_valid      (symbol_valid[1]),
    .symbol_data       (symbol_data[1]),
    .symbol_erasure    (symbol_erasure[1]),
    .symbol_lane       (symbol_lane[1]),
    .atip_tag          (atip_tag[1]),
    .c1_in_valid       (channel_c1_in_valid[1]),
    .c1_in_first       (channel_c1_in_first[1]),
    .c1_in_symbol      (channel_c1_in_symbol[1]),
    .c1_in_erasure     (channel_c1_in_erasure[1]),
    .c1_out_valid      (channel_c1_out_valid[1]),
    .c1_out_first      (channel_c1_out_first[1]),
    .c1_out_symbol     (channel_c1_out_symbol[1]),
    .c1_out_flag       (channel_c1_out_flag[1]),
    .c1_result         (channel_c1_result[1]),
    .c2_in_valid       (channel_c2_in_valid[1]),
    .c2_in_first       (channel_c2_in_first[1]),
    .c2_in_symbol      (channel_c2_in_symbol[1]),
    .c2_in_flag        (channel_c2_in_flag[1]),
    .c2_out_valid      (channel_c2_out_valid[1]),
    .c2_out_first      (channel_c2_out_first[1]),
    .c2_out_symbol     (channel_c2_out_symbol[1]),
    .c2_out_flag       (channel_c2_out_flag[1]),
    .c2_out_c1_flag    (channel_c2_out_c1_flag[1]),
    .c2_result         (channel_c2_result[1]),
    .output_valid      (output_valid[1]),
    .output_first      (output_first[1]),
    .output_data       (output_data[1]),
    .output_flags      (output_flags[1]),
    .output_tag        (output_tag[1]),
    .output_status     (output_status[1]),
    .overrun           (overrun[1]),
    .c1_unclean        (c1_unclean[1]),
    .c2_failed         (c2_failed[1]),
    .bist_mode         (bist_mode),
    .bist_access_a     (bist_access),
    .bist_write_a      (bist_write),
    .bist_address_a    (bist_address),
    .bist_write_data_a (bist_write_data),
    .read_data_a       (bist_read_data[2]),
    .bist_access_b     (bist_access),
    .bist_write_b      (bist_write),
    .bist_address_b    (bist_address),
    .bist_write_data_b (bist_write_data),
    .read_data_b       (bist_read_data[3])
  );

  // Channel 2
  efm_frontend u_frontend_2 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .clk_io         (clk_io),
    .rst_io_n       (rst_io_n),
    .channel_reset  (channel_soft_reset[2]),
    .efm_data       (efm_data[5:4]),
    .efm_valid      (efm_valid[2]),
    .frame_start    (frame_start[2]),
    .frame_inserted (frame_inserted[2]),
    .symbol_valid   (symbol_valid[2]),
    .symbol_data    (symbol_data[2]),
    .symbol_erasure (symbol_erasure[2]),
    .symbol_lane    (symbol_lane[2]),
    .subcode        (subcode[2]),
    .efm_locked     (efm_locked[2]),
    .efm_sync_lost  (efm_sync_lost[2])
  );

  wobble_atip u_wobble_2 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .clk_io          (clk_io),
    .rst_io_n        (rst_io_n),
    .channel_reset   (channel_soft_reset[2]),
    .wobble          (wobble[2]),
    .speed           (channel_speed[2]),
    .frame_start     (frame_start[2]),
    .efm_locked      (efm_locked[2]),
    .atip_custom     (atip_custom),
    .atip_generator  (atip_generator),
    .atip_check_mask (atip_check_mask),
    .atip_sync       (atip_sync),
    .atip_tag        (atip_tag[2]),
    .atip_time       (atip_time[2]),
    .atip_locked     (atip_locked[2]),
    .atip_crc_error  (atip_crc_error[2]),
    .atip_realigned  (atip_realigned[2])
  );

  circ_deinterleave #(
    .CHANNEL (2)
  ) u_deinterleave_2 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .channel_reset     (channel_soft_reset[2]),
    .round_cycle       (round_cycle),
    .frame_start       (frame_start[2]),
    .frame_inserted    (frame_inserted[2]),
    .symbol_valid      (symbol_valid[2]),
    .symbol_data       (symbol_data[2]),
    .symbol_erasure    (symbol_erasure[2]),
    .symbol_lane       (symbol_lane[2]),
    .atip_tag          (atip_tag[2]),
    .c1_in_valid       (channel_c1_in_valid[2]),
    .c1_in_first       (channel_c1_in_first[2]),
    .c1_in_symbol      (channel_c1_in_symbol[2]),
    .c1_in_erasure     (channel_c1_in_erasure[2]),
    .c1_out_valid      (channel_c1_out_valid[2]),
    .c1_out_first      (channel_c1_out_first[2]),
    .c1_out_symbol     (channel_c1_out_symbol[2]),
    .c1_out_flag       (channel_c1_out_flag[2]),
    .c1_result         (channel_c1_result[2]),
    .c2_in_valid       (channel_c2_in_valid[2]),
    .c2_in_first       (channel_c2_in_first[2]),
    .c2_in_symbol      (channel_c2_in_symbol[2]),
    .c2_in_flag        (channel_c2_in_flag[2]),
    .c2_out_valid      (channel_c2_out_valid[2]),
    .c2_out_first      (channel_c2_out_first[2]),
    .c2_out_symbol     (channel_c2_out_symbol[2]),
    .c2_out_flag       (channel_c2_out_flag[2]),
    .c2_out_c1_flag    (channel_c2_out_c1_flag[2]),
    .c2_result         (channel_c2_result[2]),
    .output_valid      (output_valid[2]),
    .output_first      (output_first[2]),
    .output_data       (output_data[2]),
    .output_flags      (output_flags[2]),
    .output_tag        (output_tag[2]),
    .output_status     (output_status[2]),
    .overrun           (overrun[2]),
    .c1_unclean        (c1_unclean[2]),
    .c2_failed         (c2_failed[2]),
    .bist_mode         (bist_mode),
    .bist_access_a     (bist_access),
    .bist_write_a      (bist_write),
    .bist_address_a    (bist_address),
    .bist_write_data_a (bist_write_data),
    .read_data_a       (bist_read_data[4]),
    .bist_access_b     (bist_access),
    .bist_write_b      (bist_write),
    .bist_address_b    (bist_address),
    .bist_write_data_b (bist_write_data),
    .read_data_b       (bist_read_data[5])
  );

  // Channel 3
  efm_frontend u_frontend_3 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .clk_io         (clk_io),
    .rst_io_n       (rst_io_n),
    .channel_reset  (channel_soft_reset[3]),
    .efm_data       (efm_data[7:6]),
    .efm_valid      (efm_valid[3]),
    .frame_start    (frame_start[3]),
    .frame_inserted (frame_inserted[3]),
    .symbol_valid   (symbol_valid[3]),
    .symbol_data    (symbol_data[3]),
    .symbol_erasure (symbol_erasure[3]),
    .symbol_lane    (symbol_lane[3]),
    .subcode        (subcode[3]),
    .efm_locked     (efm_locked[3]),
    .efm_sync_lost  (efm_sync_lost[3])
  );

  wobble_atip u_wobble_3 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .clk_io          (clk_io),
    .rst_io_n        (rst_io_n),
    .channel_reset   (channel_soft_reset[3]),
    .wobble          (wobble[3]),
    .speed           (channel_speed[3]),
    .frame_start     (frame_start[3]),
    .efm_locked      (efm_locked[3]),
    .atip_custom     (atip_custom),
    .atip_generator  (atip_generator),
    .atip_check_mask (atip_check_mask),
    .atip_sync       (atip_sync),
    .atip_tag        (atip_tag[3]),
    .atip_time       (atip_time[3]),
    .atip_locked     (atip_locked[3]),
    .atip_crc_error  (atip_crc_error[3]),
    .atip_realigned  (atip_realigned[3])
  );

  circ_deinterleave #(
    .CHANNEL (3)
  ) u_deinterleave_3 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .channel_reset     (channel_soft_reset[3]),
    .round_cycle       (round_cycle),
    .frame_start       (frame_start[3]),
    .frame_inserted    (frame_inserted[3]),
    .symbol_valid      (symbol_valid[3]),
    .symbol_data       (symbol_data[3]),
    .symbol_erasure    (symbol_erasure[3]),
    .symbol_lane       (symbol_lane[3]),
    .atip_tag          (atip_tag[3]),
    .c1_in_valid       (channel_c1_in_valid[3]),
    .c1_in_first       (channel_c1_in_first[3]),
    .c1_in_symbol      (channel_c1_in_symbol[3]),
    .c1_in_erasure     (channel_c1_in_erasure[3]),
    .c1_out_valid      (channel_c1_out_valid[3]),
    .c1_out_first      (channel_c1_out_first[3]),
    .c1_out_symbol     (channel_c1_out_symbol[3]),
    .c1_out_flag       (channel_c1_out_flag[3]),
    .c1_result         (channel_c1_result[3]),
    .c2_in_valid       (channel_c2_in_valid[3]),
    .c2_in_first       (channel_c2_in_first[3]),
    .c2_in_symbol      (channel_c2_in_symbol[3]),
    .c2_in_flag        (channel_c2_in_flag[3]),
    .c2_out_valid      (channel_c2_out_valid[3]),
    .c2_out_first      (channel_c2_out_first[3]),
    .c2_out_symbol     (channel_c2_out_symbol[3]),
    .c2_out_flag       (channel_c2_out_flag[3]),
    .c2_out_c1_flag    (channel_c2_out_c1_flag[3]),
    .c2_result         (channel_c2_result[3]),
    .output_valid      (output_valid[3]),
    .output_first      (output_first[3]),
    .output_data       (output_data[3]),
    .output_flags      (output_flags[3]),
    .output_tag        (output_tag[3]),
    .output_status     (output_status[3]),
    .overrun           (overrun[3]),
    .c1_unclean        (c1_unclean[3]),
    .c2_failed         (c2_failed[3]),
    .bist_mode         (bist_mode),
    .bist_access_a     (bist_access),
    .bist_write_a      (bist_write),
    .bist_address_a    (bist_address),
    .bist_write_data_a (bist_write_data),
    .read_data_a       (bist_read_data[6]),
    .bist_access_b     (bist_access),
    .bist_write_b      (bist_write),
    .bist_address_b    (bist_address),
    .bist_write_data_b (bist_write_data),
    .read_data_b       (bist_read_data[7])
  );

  // Shared decoder
  decoder_arbiter u_arbiter (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .round_cycle           (round_cycle),
    .channel_c1_in_valid   (channel_c1_in_valid),
    .channel_c1_in_first   (channel_c1_in_first),
    .channel_c1_in_symbol  (channel_c1_in_symbol),
    .channel_c1_in_erasure (channel_c1_in_erasure),
    .channel_c1_out_valid  (channel_c1_out_valid),
    .channel_c1_out_first  (channel_c1_out_first),
    .channel_c1_out_symbol (channel_c1_out_symbol),
    .channel_c1_out_flag   (channel_c1_out_flag),
    .channel_c1_result     (channel_c1_result),
    .channel_c2_in_valid   (channel_c2_in_valid),
    .channel_c2_in_first   (channel_c2_in_first),
    .channel_c2_in_symbol  (channel_c2_in_symbol),
    .channel_c2_in_flag    (channel_c2_in_flag),
    .channel_c2_out_valid  (channel_c2_out_valid),
    .channel_c2_out_first  (channel_c2_out_first),
    .channel_c2_out_symbol (channel_c2_out_symbol),
    .channel_c2_out_flag   (channel_c2_out_flag),
    .channel_c2_out_c1_flag (channel_c2_out_c1_flag),
    .channel_c2_result     (channel_c2_result),
    .c1_in_valid           (c1_in_valid),
    .c1_in_first           (c1_in_first),
    .c1_in_symbol          (c1_in_symbol),
    .c1_in_erasure         (c1_in_erasure),
    .c1_out_valid          (c1_out_valid),
    .c1_out_first          (c1_out_first),
    .c1_out_symbol         (c1_out_symbol),
    .c1_out_flag           (c1_out_flag),
    .c1_result             (c1_result),
    .c2_in_valid           (c2_in_valid),
    .c2_in_first           (c2_in_first),
    .c2_in_symbol          (c2_in_symbol),
    .c2_in_flag            (c2_in_flag),
    .c2_out_valid          (c2_out_valid),
    .c2_out_first          (c2_out_first),
    .c2_out_symbol         (c2_out_symbol),
    .c2_out_flag           (c2_out_flag),
    .c2_result             (c2_result)
  );

  rs_decoder #(
    .SYMBOLS_PER_CYCLE (RS_SYMBOLS_PER_CYCLE)
  ) u_decoder (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .c1_in_valid   (c1_in_valid),
    .c1_in_first   (c1_in_first),
    .c1_in_symbol  (c1_in_symbol),
    .c1_in_erasure (c1_in_erasure),
    .c1_out_valid  (c1_out_valid),
    .c1_out_first  (c1_out_first),
    .c1_out_symbol (c1_out_symbol),
    .c1_out_flag   (c1_out_flag),
    .c1_result     (c1_result),
    .c2_in_valid   (c2_in_valid),
    .c2_in_first   (c2_in_first),
    .c2_in_symbol  (c2_in_symbol),
    .c2_in_flag    (c2_in_flag),
    .c2_out_valid  (c2_out_valid),
    .c2_out_first  (c2_out_first),
    .c2_out_symbol (c2_out_symbol),
    .c2_out_flag   (c2_out_flag),
    .c2_result     (c2_result)
  );

  // Host bus
  output_mux u_output_mux (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .clk_io        (clk_io),
    .rst_io_n      (rst_io_n),
    .io_strobe     (io_strobe),
    .round_cycle   (round_cycle),
    .output_valid  (output_valid),
    .output_first  (output_first),
    .output_data   (output_data),
    .output_flags  (output_flags),
    .output_tag    (output_tag),
    .output_status (output_status),
    .host_data     (host_data),
    .host_chan     (host_chan),
    .host_strobe   (host_strobe),
    .host_frame    (host_frame),
    .host_status   (host_status)
  );

  // Registers
  spi_regs u_spi_regs (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .clk_io             (clk_io),
    .rst_io_n           (rst_io_n),
    .spi_clk            (spi_clk),
    .rst_spi_n          (rst_spi_n),
    .rst_hold_n         (rst_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq                (irq),
    .channel_reset      (channel_reset),
    .channel_soft_reset (channel_soft_reset),
    .channel_speed      (channel_speed),
    .efm_locked         (efm_locked),
    .efm_sync_lost      (efm_sync_lost),
    .subcode            (subcode),
    .atip_locked        (atip_locked),
    .atip_crc_error     (atip_crc_error),
    .atip_realigned     (atip_realigned),
    .atip_time          (atip_time),
    .overrun            (overrun),
    .c1_unclean         (c1_unclean),
    .c2_failed          (c2_failed),
    .atip_custom        (atip_custom),
    .atip_generator     (atip_generator),
    .atip_check_mask    (atip_check_mask),
    .atip_sync          (atip_sync),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_refused      (mbist_refused),
    .mbist_fail_map     (mbist_fail_map)
  );

  // Memory test
  mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .start           (mbist_start),
    .channel_reset   (channel_reset),
    .bist_mode       (bist_mode),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .refused         (mbist_refused),
    .fail_map        (mbist_fail_map),
    .hold            (mbist_hold)
  );

endmodule
