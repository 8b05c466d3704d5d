// Wobble and ATIP decoder of one channel.
// The sliced wobble is registered on clk_io and taken into clk, where a level must hold
// for two clk_io samples before it counts as an edge. The period loop measures each half
// period against its speed-scaled centre, and its FM level feeds the biphase cell
// recovery, the ATIP frame sync and CRC check, and the position registers that tag every
// EFM frame.

module wobble_atip #(
  parameter int SYNCS_TO_LOCK  = 2,
  parameter int MISSES_TO_LOSE = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_io,
  input  logic        rst_io_n,
  input  logic        channel_reset,
  input  logic        wobble,
  input  logic [4:0]  speed,
  input  logic        frame_start,
  input  logic        efm_locked,
  input  logic        atip_custom,
  input  logic [13:0] atip_generator,
  input  logic [13:0] atip_check_mask,
  input  logic [7:0]  atip_sync,
  output logic [31:0] atip_tag,
  output logic [23:0] atip_time,
  output logic        atip_locked,
  output logic        atip_crc_error,
  output logic        atip_realigned
);

  // pin register
  logic wobble_pin;

  always_ff @(posedge clk_io or negedge rst_io_n) begin
    if (!rst_io_n) begin
      wobble_pin <= 1'b0;
    end else begin
      wobble_pin <= wobble;
    end
  end

  // samples in clk and edge filter
  logic [3:0] samples;
  logic       wobble_level;
  logic       edge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples      <= '0;
      wobble_level <= 1'b0;
      edge_seen    <= 1'b0;
    end else if (channel_reset) begin
      samples      <= '0;
      wobble_level <= 1'b0;
      edge_seen    <= 1'b0;
    end else begin
      samples   <= {samples[2:0], wobble_pin};
      edge_seen <= 1'b0;
      if (samples == {4{!wobble_level}}) begin
        wobble_level <= !wobble_level;
        edge_seen    <= 1'b1;
      end
    end
  end

  // speed, limited to 1..17
  logic [4:0] speed_limited;
  logic [4:0] speed_held;
  logic       speed_changed;

  always_comb begin
    if (speed == 5'd0) begin
      speed_limited = 5'd1;
    end else if (speed > 5'd17) begin
      speed_limited = 5'd17;
    end else begin
      speed_limited = speed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed_held    <= 5'd16;
      speed_changed <= 1'b0;
    end else begin
      speed_held    <= speed_limited;
      speed_changed <= (speed_limited != speed_held);
    end
  end

  // period loop and FM discriminator
  logic        fm_level;
  logic [19:0] centre;
  logic [19:0] cell_centre;

  wobble_pll u_pll (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_reset (channel_reset),
    .edge_seen     (edge_seen),
    .speed         (speed_held),
    .reload        (speed_changed),
    .level         (fm_level),
    .centre        (centre),
    .cell_centre   (cell_centre)
  );

  // biphase cells
  logic cell_valid;
  logic cell_value;

  atip_biphase u_biphase (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_reset (channel_reset),
    .level         (fm_level),
    .centre        (cell_centre),
    .cell_valid    (cell_valid),
    .cell_value    (cell_value)
  );

  // ATIP frames
  logic        frame_end;
  logic        crc_good;
  logic        time_frame;
  logic [23:0] frame_time;
  logic        framer_locked;

  atip_framer #(
    .SYNCS_TO_LOCK  (SYNCS_TO_LOCK),
    .MISSES_TO_LOSE (MISSES_TO_LOSE)
  ) u_framer (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_reset (channel_reset),
    .cell_valid    (cell_valid),
    .cell_value    (cell_value),
    .custom        (atip_custom),
    .generator     (atip_generator),
    .check_mask    (atip_check_mask),
    .sync_pattern  (atip_sync),
    .frame_end     (frame_end),
    .crc_good      (crc_good),
    .time_frame    (time_frame),
    .frame_time    (frame_time),
    .locked        (framer_locked)
  );

  // position
  logic position_realigned;

  atip_position u_position (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_reset (channel_reset),
    .frame_start   (frame_start),
    .boundary      (frame_end),
    .time_good     (crc_good && time_frame),
    .frame_time    (frame_time),
    .locked        (framer_locked),
    .efm_locked    (efm_locked),
    .half_period   (centre[19:7]),
    .atip_tag      (atip_tag),
    .atip_time     (atip_time),
    .realigned     (position_realigned)
  );

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      atip_locked    <= 1'b0;
      atip_crc_error <= 1'b0;
      atip_realigned <= 1'b0;
    end else if (channel_reset) begin
      atip_locked    <= 1'b0;
      atip_crc_error <= 1'b0;
      atip_realigned <= 1'b0;
    end else begin
      atip_locked    <= framer_locked;
      atip_crc_error <= frame_end && !crc_good;
      atip_realigned <= position_realigned;
    end
  end

endmodule
