// ATIP frame sync, flywheel and CRC check for one channel.
// An ATIP frame is 84 biphase cells: 8 sync cells, then 38 data bits of two cells each.
// The sync is searched in the last 8 cells in both polarities. A sync starts verification,
// and SYNCS_TO_LOCK syncs exactly 84 cells apart give lock. While locked the flywheel
// expects the sync only at its own count, bridges missing ones and drops lock after
// MISSES_TO_LOSE misses in a row. At the last cell of every locked frame the 24 time bits
// and the 14 check bits are checked, and frame_end reports the predicted frame boundary.
// With custom set, the sync pattern comes from the registers and a bit-serial CRC register
// with the programmed generator runs over the time bits as they arrive, so its verdict is
// ready in the same cycle as the fixed parallel check.

module atip_framer #(
  parameter int SYNCS_TO_LOCK  = 2,
  parameter int MISSES_TO_LOSE = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_reset,
  input  logic        cell_valid,
  input  logic        cell_value,
  input  logic        custom,
  input  logic [13:0] generator,
  input  logic [13:0] check_mask,
  input  logic [7:0]  sync_pattern,
  output logic        frame_end,
  output logic        crc_good,
  output logic        time_frame,
  output logic [23:0] frame_time,
  output logic        locked
);

  localparam logic [7:0] SYNC_AFTER_LOW  = 8'b11101000;
  localparam logic [7:0] SYNC_AFTER_HIGH = 8'b00010111;
  localparam int FRAME_CELLS = 84;
  localparam int SYNC_LAST   = 7;
  localparam int TIME_BITS   = 24;

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } sync_state_t;

  sync_state_t state;
  logic [6:0]  cells;
  logic [6:0]  cell_index;
  logic [1:0]  sync_count;
  logic [1:0]  miss_count;
  logic [37:0] bits;

  logic [7:0]  pattern;
  logic        fixed_sync_seen;
  logic        custom_sync_seen;
  logic        sync_seen;
  logic        sync_expected;
  logic        align;
  logic [6:0]  next_index;

  assign pattern          = {cells, cell_value};
  assign fixed_sync_seen  = (pattern == SYNC_AFTER_LOW) || (pattern == SYNC_AFTER_HIGH);
  assign custom_sync_seen = (pattern == sync_pattern) || (pattern == ~sync_pattern);
  assign sync_seen        = custom ? custom_sync_seen : fixed_sync_seen;
  assign sync_expected    = (cell_index == 7'(SYNC_LAST - 1));
  assign next_index       = (cell_index == 7'(FRAME_CELLS - 1)) ? 7'd0 : cell_index + 7'd1;

  always_comb begin
    case (state)
      HUNT:    align = sync_seen;
      VERIFY:  align = sync_seen || sync_expected;
      LOCK:    align = sync_expected;
      default: align = 1'b0;
    endcase
  end

  // cell history, frame position and data bits
  logic frame_complete;
  logic bit_complete;
  logic time_bit;

  assign bit_complete = cell_valid && !align && next_index[0] && (next_index > 7'(SYNC_LAST + 1));
  assign time_bit     = bit_complete && (next_index < 7'(SYNC_LAST + 1 + 2 * TIME_BITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells          <= '0;
      cell_index     <= '0;
      bits           <= '0;
      frame_complete <= 1'b0;
    end else if (channel_reset) begin
      cells          <= '0;
      cell_index     <= '0;
      bits           <= '0;
      frame_complete <= 1'b0;
    end else begin
      frame_complete <= 1'b0;
      if (cell_valid) begin
        cells      <= pattern[6:0];
        cell_index <= align ? 7'(SYNC_LAST) : next_index;
        if (bit_complete) begin
          bits <= {bits[36:0], cells[0] ^ cell_value};
        end
        frame_complete <= !align && (next_index == 7'(FRAME_CELLS - 1)) && (state == LOCK);
      end
    end
  end

  // flywheel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HUNT;
      sync_count <= '0;
      miss_count <= '0;
    end else if (channel_reset) begin
      state      <= HUNT;
      sync_count <= '0;
      miss_count <= '0;
    end else if (cell_valid) begin
      case (state)
        HUNT: begin
          if (sync_seen) begin
            state      <= (SYNCS_TO_LOCK == 1) ? LOCK : VERIFY;
            sync_count <= 2'd1;
            miss_count <= '0;
          end
        end

        VERIFY: begin
          if (sync_expected && sync_seen) begin
            if (sync_count == 2'(SYNCS_TO_LOCK - 1)) begin
              state      <= LOCK;
              miss_count <= '0;
            end else begin
              sync_count <= sync_count + 2'd1;
            end
          end else if (sync_seen) begin
            sync_count <= 2'd1;
          end else if (sync_expected) begin
            state <= HUNT;
          end
        end

        LOCK: begin
          if (sync_expected) begin
            if (sync_seen) begin
              miss_count <= '0;
            end else if (miss_count == 2'(MISSES_TO_LOSE - 1)) begin
              state <= HUNT;
            end else begin
              miss_count <= miss_count + 2'd1;
            end
          end
        end

        default: state <= HUNT;
      endcase
    end
  end

  assign locked = (state == LOCK);

  // fixed check, check bits sent inverted
  logic [13:0] check;

  atip_crc u_crc (
    .data  (bits[37:14]),
    .check (check)
  );

  // programmable check
  // The register only shifts with custom set, so the fixed setting leaves it idle. It is cleared
  // at every alignment, which each locked frame starts with.
  logic [13:0] remainder;

  atip_crc_serial u_crc_serial (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (channel_reset || (cell_valid && align)),
    .shift     (custom && time_bit),
    .data_bit  (cells[0] ^ cell_value),
    .generator (generator),
    .remainder (remainder)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end  <= 1'b0;
      crc_good   <= 1'b0;
      time_frame <= 1'b0;
      frame_time <= '0;
    end else if (channel_reset) begin
      frame_end  <= 1'b0;
      crc_good   <= 1'b0;
      time_frame <= 1'b0;
      frame_time <= '0;
    end else begin
      frame_end <= frame_complete;
      if (frame_complete) begin
        crc_good   <= custom ? (remainder == (bits[13:0] ^ check_mask)) : (check == ~bits[13:0]);
        time_frame <= !bits[29] && !bits[21];
        frame_time <= bits[37:14];
      end
    end
  end

endmodule
