// Wobble period loop and FM discriminator of one channel.
// Every wobble edge closes a half period, counted in clk cycles. The loop keeps the mean
// half period (the centre) in a 13.7 fixed-point register, starting from the value for the
// channel's disc speed and moving 1/128 of the way to each measured half period. A half
// period shorter than the centre reads as the raised ATIP carrier (level 1), a longer
// one as the lowered carrier (level 0). Measurements outside half to twice the centre
// (dropouts, noise) neither move the centre nor change the level.
// The centre ripples by about 0.2% with the FM data, which is too much for cells that run
// free through a wobble dropout, so a slow centre (1/1024 a step) gives the cell length
// once no edge has come for twice the centre.

module wobble_pll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_reset,
  input  logic        edge_seen,
  input  logic [4:0]  speed,
  input  logic        reload,
  output logic        level,
  output logic [19:0] centre,
  output logic [19:0] cell_centre
);

  localparam int FRACTION      = 7;
  localparam int GAIN          = 7;
  localparam int SLOW_GAIN     = 10;
  localparam int SLOW_FRACTION = 10;

  // centre half period per speed
  logic [19:0] start_centre;

  always_comb begin
    case (speed)
      5'd1:    start_centre = 20'd290249;
      5'd2:    start_centre = 20'd145125;
      5'd3:    start_centre = 20'd96750;
      5'd4:    start_centre = 20'd72562;
      5'd5:    start_centre = 20'd58050;
      5'd6:    start_centre = 20'd48375;
      5'd7:    start_centre = 20'd41464;
      5'd8:    start_centre = 20'd36281;
      5'd9:    start_centre = 20'd32250;
      5'd10:   start_centre = 20'd29025;
      5'd11:   start_centre = 20'd26386;
      5'd12:   start_centre = 20'd24187;
      5'd13:   start_centre = 20'd22327;
      5'd14:   start_centre = 20'd20732;
      5'd15:   start_centre = 20'd19350;
      5'd16:   start_centre = 20'd18141;
      default: start_centre = 20'd17073;
    endcase
  end

  // half period counter
  logic [12:0] half_count;
  logic [12:0] measured;
  logic        measured_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_count     <= '0;
      measured       <= '0;
      measured_valid <= 1'b0;
    end else if (channel_reset) begin
      half_count     <= '0;
      measured       <= '0;
      measured_valid <= 1'b0;
    end else begin
      measured_valid <= edge_seen;
      if (edge_seen) begin
        measured   <= half_count;
        half_count <= 13'd1;
      end else if (half_count != '1) begin
        half_count <= half_count + 13'd1;
      end
    end
  end

  // range check and decision
  logic [12:0] centre_whole;
  logic [13:0] centre_double;
  logic        in_range;
  logic [20:0] difference;
  logic [23:0] slow_difference;
  logic        difference_valid;
  logic [22:0] slow_centre;

  assign centre_whole  = centre[19:FRACTION];
  assign centre_double = {centre_whole, 1'b0};
  assign in_range      = ({1'b0, measured} < centre_double) && (measured > {1'b0, centre_whole[12:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level            <= 1'b0;
      difference       <= '0;
      slow_difference  <= '0;
      difference_valid <= 1'b0;
    end else if (channel_reset) begin
      level            <= 1'b0;
      difference       <= '0;
      slow_difference  <= '0;
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= measured_valid && in_range;
      if (measured_valid && in_range) begin
        level           <= (measured < centre_whole);
        difference      <= {1'b0, measured, 7'd0} - {1'b0, centre};
        slow_difference <= {1'b0, measured, 10'd0} - {1'b0, slow_centre};
      end
    end
  end

  // centre updates, each step rounded to the nearest unit of its register
  logic [20:0] step;
  logic [23:0] slow_step;

  assign step      = 21'($signed(difference + 21'(1 << (GAIN - 1))) >>> GAIN);
  assign slow_step = 24'($signed(slow_difference + 24'(1 << (SLOW_GAIN - 1))) >>> SLOW_GAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre      <= 20'd18141;
      slow_centre <= {20'd18141, 3'd0};
    end else if (channel_reset || reload) begin
      centre      <= start_centre;
      slow_centre <= {start_centre, 3'd0};
    end else if (difference_valid) begin
      centre      <= 20'({1'b0, centre} + step);
      slow_centre <= 23'({1'b0, slow_centre} + slow_step);
    end
  end

  // cell length source, the slow centre rounded to 1/128 cycle while the wobble stands still
  logic still;

  assign still = ({1'b0, half_count} >= centre_double);

  always_comb begin
    if (still) begin
      cell_centre = 20'((slow_centre + 23'(1 << (SLOW_FRACTION - FRACTION - 1))) >> (SLOW_FRACTION - FRACTION));
    end else begin
      cell_centre = centre;
    end
  end

endmodule
