// Disc position of one channel: ATIP time and the EFM frame index within the ATIP frame.
// next_index and next_time always describe the EFM frame whose frame_start comes next, so
// the tag is right in the frame_start cycle itself. Every frame_start moves the index on
// (0 to 97), and the wrap adds one ATIP frame to the time. At each locked ATIP frame
// boundary the index is set to 0, or to 1 when a frame started within one centre half
// period before it, since the boundary comes that late after the frame's end on the disc.
// While the tag is valid the index is left alone instead when it lies within two EFM
// frames of 0 (an ATIP frame may hold 97 or 99 syncs). A CRC-good time belongs to the
// frame that just ended, so the next EFM frame gets that time plus one ATIP frame if the
// index has already wrapped, or that time itself if the wrap is still to come.
// The realigned pulse is given only when a valid tag moves, so the first alignment after
// ATIP lock or an EFM relock stays silent.

module atip_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_reset,
  input  logic        frame_start,
  input  logic        boundary,
  input  logic        time_good,
  input  logic [23:0] frame_time,
  input  logic        locked,
  input  logic        efm_locked,
  input  logic [12:0] half_period,
  output logic [31:0] atip_tag,
  output logic [23:0] atip_time,
  output logic        realigned
);

  localparam logic [6:0] LAST_INDEX = 7'd97;
  localparam logic [6:0] HALF_INDEX = 7'd49;
  localparam logic [6:0] TOLERANCE  = 7'd2;

  logic [6:0]  next_index;
  logic [23:0] next_time;
  logic        time_seen;
  logic        tag_valid;
  logic        boundary_held;
  logic [12:0] since_start;
  logic        started_late;

  // time increments
  logic [23:0] next_time_plus;
  logic [23:0] frame_time_plus;

  atip_time_increment u_next_increment (
    .time_in  (next_time),
    .time_out (next_time_plus)
  );

  atip_time_increment u_frame_increment (
    .time_in  (frame_time),
    .time_out (frame_time_plus)
  );

  // boundary rules
  logic        apply;
  logic        near_start;
  logic [6:0]  index_after;
  logic [23:0] time_after;

  assign apply        = (boundary || boundary_held) && !frame_start;
  assign near_start   = (next_index <= TOLERANCE) || (next_index >= LAST_INDEX + 7'd1 - TOLERANCE);
  assign started_late = (since_start < half_period);
  assign index_after  = (near_start && tag_valid) ? next_index : {6'd0, started_late};
  assign tag_valid    = locked && efm_locked && time_seen;

  always_comb begin
    if (time_good) begin
      time_after = (index_after < HALF_INDEX) ? frame_time_plus : frame_time;
    end else if (index_after != next_index && next_index >= HALF_INDEX) begin
      time_after = next_time_plus;
    end else begin
      time_after = next_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index    <= '0;
      next_time     <= '0;
      atip_time     <= '0;
      time_seen     <= 1'b0;
      boundary_held <= 1'b0;
      since_start   <= '1;
      realigned     <= 1'b0;
    end else if (channel_reset) begin
      next_index    <= '0;
      next_time     <= '0;
      atip_time     <= '0;
      time_seen     <= 1'b0;
      boundary_held <= 1'b0;
      since_start   <= '1;
      realigned     <= 1'b0;
    end else begin
      boundary_held <= boundary && frame_start;
      realigned     <= apply && !near_start && tag_valid;

      if (frame_start) begin
        since_start <= '0;
      end else if (since_start != '1) begin
        since_start <= since_start + 13'd1;
      end

      if (frame_start) begin
        atip_time <= next_time;
        if (next_index == LAST_INDEX) begin
          next_index <= '0;
          next_time  <= next_time_plus;
        end else begin
          next_index <= next_index + 7'd1;
        end
      end else if (apply) begin
        next_index <= index_after;
        next_time  <= time_after;
      end

      if (!locked || !efm_locked) begin
        time_seen <= 1'b0;
      end else if (apply && time_good) begin
        time_seen <= 1'b1;
      end
    end
  end

  assign atip_tag = {next_time, tag_valid, next_index};

endmodule
