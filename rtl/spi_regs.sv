// SPI register block: the SPI shift logic, the register file in clk, counters and the interrupt.
// A request crosses from the SPI domain as a toggle through a 2-flop synchronizer. The address
// and data sit in holding registers that do not change for many clk cycles around the toggle,
// so we take them over without synchronizing each bit. A read returns its byte before the
// dummy byte ends, and reading the first byte of a wide register copies the rest into a shadow.
module spi_regs
  import berneray_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_io,
  input  logic             rst_io_n,
  input  logic             spi_clk,
  input  logic             rst_spi_n,
  input  logic             rst_hold_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             irq,
  output logic [3:0]       channel_reset,
  input  logic [3:0]       channel_soft_reset,
  output logic [3:0][4:0]  channel_speed,
  input  logic [3:0]       efm_locked,
  input  logic [3:0]       efm_sync_lost,
  input  logic [3:0][7:0]  subcode,
  input  logic [3:0]       atip_locked,
  input  logic [3:0]       atip_crc_error,
  input  logic [3:0]       atip_realigned,
  input  logic [3:0][23:0] atip_time,
  input  logic [3:0]       overrun,
  input  logic [3:0]       c1_unclean,
  input  logic [3:0]       c2_failed,
  output logic             atip_custom,
  output logic [13:0]      atip_generator,
  output logic [13:0]      atip_check_mask,
  output logic [7:0]       atip_sync,
  output logic             mbist_start,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic             mbist_refused,
  input  logic [7:0]       mbist_fail_map
);

  // SPI domain
  logic       write_toggle;
  logic [6:0] write_address;
  logic [7:0] write_data;
  logic       read_toggle;
  logic [6:0] read_address;
  logic [7:0] read_data;

  spi_slave u_spi_slave (
    .spi_clk       (spi_clk),
    .rst_spi_n     (rst_spi_n),
    .rst_hold_n    (rst_hold_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .write_toggle  (write_toggle),
    .write_address (write_address),
    .write_data    (write_data),
    .read_toggle   (read_toggle),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Request synchronizers
  logic write_toggle_sync;
  logic write_toggle_seen;
  logic read_toggle_sync;
  logic read_toggle_seen;
  logic write_strobe;
  logic read_strobe;

  sync_2ff u_write_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_toggle),
    .data_out (write_toggle_sync)
  );

  sync_2ff u_read_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_toggle),
    .data_out (read_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen  <= read_toggle_sync;
    end
  end

  assign write_strobe = write_toggle_sync ^ write_toggle_seen;
  assign read_strobe = read_toggle_sync ^ read_toggle_seen;

  // Address decode
  logic       write_global;
  logic [1:0] write_channel;
  logic       write_channel_valid;
  logic [3:0] write_offset;
  logic       read_global;
  logic [1:0] read_channel;
  logic       read_channel_valid;
  logic [3:0] read_offset;

  assign write_global = (write_address[6:4] == 3'd0);
  assign write_channel_valid = (write_address[6:4] >= 3'd1) && (write_address[6:4] <= 3'd4);
  assign write_channel = 2'(write_address[6:4] - 3'd1);
  assign write_offset = write_address[3:0];
  assign read_global = (read_address[6:4] == 3'd0);
  assign read_channel_valid = (read_address[6:4] >= 3'd1) && (read_address[6:4] <= 3'd4);
  assign read_channel = 2'(read_address[6:4] - 3'd1);
  assign read_offset = read_address[3:0];

  // Global registers
  logic [4:0] irq_enable;
  logic       mbist_done_last;
  logic       mbist_done_pending;
  logic [3:0] channel_pending;
  logic       clear_mbist_pending;
  logic [3:0] clear_channel_pending;

  assign clear_mbist_pending = write_strobe && write_global && (write_address[3:0] == ADDRESS_IRQ_STATUS[3:0])
                               && write_data[IRQ_MBIST_DONE];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      clear_channel_pending[n] = write_strobe && write_global
                                 && (write_address[3:0] == ADDRESS_IRQ_STATUS[3:0]) && write_data[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_reset <= CHANNEL_RESET_DEFAULT;
      irq_enable    <= '0;
      mbist_start   <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      if (write_strobe && write_global) begin
        case (write_address[3:0])
          ADDRESS_CHANNEL_RESET[3:0]: channel_reset <= write_data[3:0];
          ADDRESS_IRQ_ENABLE[3:0]: irq_enable <= write_data[4:0];
          ADDRESS_MBIST_CONTROL[3:0]: mbist_start <= write_data[0];
          default: ;
        endcase
      end
    end
  end

  // ATIP check registers
  // A write lands only while every channel is held in soft reset, as for an mbist start, so no
  // framer ever sees its setting change in the middle of a frame or between two byte writes.
  logic atip_write;

  assign atip_write = write_strobe && write_global && (channel_reset == 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      atip_custom     <= 1'b0;
      atip_generator  <= ATIP_GENERATOR_DEFAULT;
      atip_check_mask <= ATIP_CHECK_MASK_DEFAULT;
      atip_sync       <= ATIP_SYNC_DEFAULT;
    end else if (atip_write) begin
      case (write_address[3:0])
        ADDRESS_ATIP_CONTROL[3:0]: atip_custom <= write_data[0];
        ADDRESS_ATIP_GENERATOR_LOW[3:0]: atip_generator[7:0] <= write_data;
        ADDRESS_ATIP_GENERATOR_HIGH[3:0]: atip_generator[13:8] <= write_data[5:0];
        ADDRESS_ATIP_CHECK_MASK_LOW[3:0]: atip_check_mask[7:0] <= write_data;
        ADDRESS_ATIP_CHECK_MASK_HIGH[3:0]: atip_check_mask[13:8] <= write_data[5:0];
        ADDRESS_ATIP_SYNC[3:0]: atip_sync <= write_data;
        default: ;
      endcase
    end
  end

  // Done pending, set on the rising edge of done
  // A new done wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done_last    <= 1'b0;
      mbist_done_pending <= 1'b0;
    end else begin
      mbist_done_last <= mbist_done;
      if (mbist_done && !mbist_done_last) begin
        mbist_done_pending <= 1'b1;
      end else if (clear_mbist_pending) begin
        mbist_done_pending <= 1'b0;
      end
    end
  end

  // Channel registers
  logic [3:0][6:2]  sticky;
  logic [3:0][6:2]  sticky_set;
  logic [3:0][15:0] c1_count;
  logic [3:0][15:0] c2_count;
  logic [3:0][7:0]  crc_count;
  logic [3:0][15:0] atip_shadow;
  logic [3:0][7:0]  c1_shadow;
  logic [3:0][7:0]  c2_shadow;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sticky_set[n][STATUS_OVERRUN] = overrun[n];
      sticky_set[n][STATUS_EFM_SYNC_LOST] = efm_sync_lost[n];
      sticky_set[n][STATUS_ATIP_CRC_ERROR] = atip_crc_error[n];
      sticky_set[n][STATUS_C2_FAILED] = c2_failed[n];
      sticky_set[n][STATUS_ATIP_REALIGNED] = atip_realigned[n];
      channel_pending[n] = |sticky[n];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic write_here;
    logic read_here;

    assign write_here = write_strobe && write_channel_valid && (write_channel == 2'(n));
    assign read_here = read_strobe && read_channel_valid && (read_channel == 2'(n));

    // Speed, kept when the value is out of range
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_speed[n] <= SPEED_DEFAULT;
      end else if (write_here && (write_offset == OFFSET_SPEED) && (write_data >= 8'(SPEED_MIN))
                   && (write_data <= 8'(SPEED_MAX))) begin
        channel_speed[n] <= write_data[4:0];
      end
    end

    // Sticky status
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sticky[n] <= '0;
      end else if (channel_soft_reset[n]) begin
        sticky[n] <= '0;
      end else begin
        for (int b = 2; b <= 6; b++) begin
          if (sticky_set[n][b]) begin
            sticky[n][b] <= 1'b1;
          end else if (clear_channel_pending[n]) begin
            sticky[n][b] <= 1'b0;
          end else if (write_here && (write_offset == OFFSET_STATUS) && write_data[b]) begin
            sticky[n][b] <= 1'b0;
          end
        end
      end
    end

    // Saturating counters
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        c1_count[n]  <= '0;
        c2_count[n]  <= '0;
        crc_count[n] <= '0;
      end else if (channel_soft_reset[n]) begin
        c1_count[n]  <= '0;
        c2_count[n]  <= '0;
        crc_count[n] <= '0;
      end else begin
        if (c1_unclean[n] && (c1_count[n] != 16'hFFFF)) begin
          c1_count[n] <= c1_count[n] + 16'd1;
        end
        if (c2_failed[n] && (c2_count[n] != 16'hFFFF)) begin
          c2_count[n] <= c2_count[n] + 16'd1;
        end
        if (atip_crc_error[n] && (crc_count[n] != 8'hFF)) begin
          crc_count[n] <= crc_count[n] + 8'd1;
        end
      end
    end

    // Shadows of the wide registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        atip_shadow[n] <= '0;
        c1_shadow[n]   <= '0;
        c2_shadow[n]   <= '0;
      end else if (read_here) begin
        if (read_offset == OFFSET_ATIP_MINUTE) begin
          atip_shadow[n] <= atip_time[n][15:0];
        end
        if (read_offset == OFFSET_C1_COUNT_LOW) begin
          c1_shadow[n] <= c1_count[n][15:8];
        end
        if (read_offset == OFFSET_C2_COUNT_LOW) begin
          c2_shadow[n] <= c2_count[n][15:8];
        end
      end
    end
  end

  // Read multiplexer
  logic [7:0] global_value;
  logic [7:0] mbist_status;
  logic [7:0] channel_status;
  logic [7:0] channel_value;
  logic [7:0] read_value;

  always_comb begin
    mbist_status = 8'h00;
    mbist_status[MBIST_BUSY] = mbist_busy;
    mbist_status[MBIST_DONE] = mbist_done;
    mbist_status[MBIST_FAIL] = mbist_fail;
    mbist_status[MBIST_REFUSED] = mbist_refused;
    channel_status = 8'h00;
    channel_status[6:2] = sticky[read_channel];
    channel_status[STATUS_EFM_LOCKED] = efm_locked[read_channel];
    channel_status[STATUS_ATIP_LOCKED] = atip_locked[read_channel];
  end

  always_comb begin
    case (read_address[3:0])
      ADDRESS_ID[3:0]: global_value = CHIP_ID;
      ADDRESS_CHANNEL_RESET[3:0]: global_value = {4'b0000, channel_reset};
      ADDRESS_IRQ_ENABLE[3:0]: global_value = {3'b000, irq_enable};
      ADDRESS_IRQ_STATUS[3:0]: global_value = {3'b000, mbist_done_pending, channel_pending};
      ADDRESS_MBIST_STATUS[3:0]: global_value = mbist_status;
      ADDRESS_MBIST_FAIL[3:0]: global_value = mbist_fail_map;
      ADDRESS_ATIP_CONTROL[3:0]: global_value = {7'b0000000, atip_custom};
      ADDRESS_ATIP_GENERATOR_LOW[3:0]: global_value = atip_generator[7:0];
      ADDRESS_ATIP_GENERATOR_HIGH[3:0]: global_value = {2'b00, atip_generator[13:8]};
      ADDRESS_ATIP_CHECK_MASK_LOW[3:0]: global_value = atip_check_mask[7:0];
      ADDRESS_ATIP_CHECK_MASK_HIGH[3:0]: global_value = {2'b00, atip_check_mask[13:8]};
      ADDRESS_ATIP_SYNC[3:0]: global_value = atip_sync;
      ADDRESS_REVISION[3:0]: global_value = REVISION;
      default: global_value = 8'h00;
    endcase
  end

  always_comb begin
    case (read_offset)
      OFFSET_SPEED: channel_value = {3'b000, channel_speed[read_channel]};
      OFFSET_STATUS: channel_value = channel_status;
      OFFSET_ATIP_MINUTE: channel_value = atip_time[read_channel][23:16];
      OFFSET_ATIP_SECOND: channel_value = atip_shadow[read_channel][15:8];
      OFFSET_ATIP_FRAME: channel_value = atip_shadow[read_channel][7:0];
      OFFSET_SUBCODE: channel_value = subcode[read_channel];
      OFFSET_C1_COUNT_LOW: channel_value = c1_count[read_channel][7:0];
      OFFSET_C1_COUNT_HIGH: channel_value = c1_shadow[read_channel];
      OFFSET_C2_COUNT_LOW: channel_value = c2_count[read_channel][7:0];
      OFFSET_C2_COUNT_HIGH: channel_value = c2_shadow[read_channel];
      OFFSET_CRC_COUNT: channel_value = crc_count[read_channel];
      default: channel_value = 8'h00;
    endcase
  end

  always_comb begin
    if (read_global) begin
      read_value = global_value;
    end else if (read_channel_valid) begin
      read_value = channel_value;
    end else begin
      read_value = 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_strobe) begin
      read_data <= read_value;
    end
  end

  // Interrupt, registered on clk_io at its pad
  logic irq_request;

  assign irq_request = |({mbist_done_pending, channel_pending} & irq_enable);

  always_ff @(posedge clk_io or negedge rst_io_n) begin
    if (!rst_io_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_request;
    end
  end

endmodule
