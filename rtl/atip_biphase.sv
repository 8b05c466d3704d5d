// Biphase cell recovery for one channel.
// A biphase channel cell lasts 3.5 wobble periods, so its length in clk cycles is seven
// times the loop's centre half period. A phase counter runs over each cell and the FM
// level is integrated over it, the sign of the sum giving the cell's value. Level changes
// belong on cell boundaries, so each one pulls the phase counter a quarter of the way
// towards the nearest boundary. The length keeps 1/128 cycle: the fractions of the cells
// add up, and a cell whose sum passes a whole cycle is one cycle longer.

module atip_biphase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_reset,
  input  logic        level,
  input  logic [19:0] centre,
  output logic        cell_valid,
  output logic        cell_value
);

  // cell length, seven half periods
  logic [15:0] cell_length;
  logic [6:0]  cell_fraction;
  logic [22:0] seven_centres;

  assign seven_centres = {centre, 3'd0} - {3'd0, centre};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_length   <= 16'd992;
      cell_fraction <= '0;
    end else begin
      cell_length   <= seven_centres[22:7];
      cell_fraction <= seven_centres[6:0];
    end
  end

  // fractions carried from cell to cell
  logic [6:0] fraction_sum;
  logic       extend;

  // level change seen at a phase
  logic        level_last;
  logic        change_seen;
  logic [15:0] change_phase;
  logic [15:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_last   <= 1'b0;
      change_seen  <= 1'b0;
      change_phase <= '0;
    end else if (channel_reset) begin
      level_last   <= 1'b0;
      change_seen  <= 1'b0;
      change_phase <= '0;
    end else begin
      level_last  <= level;
      change_seen <= (level != level_last);
      if (level != level_last) begin
        change_phase <= phase;
      end
    end
  end

  // phase correction
  logic [16:0] correction;
  logic        correction_valid;
  logic        early_half;
  logic [15:0] quarter_to_boundary;

  assign early_half  = (change_phase < {1'b0, cell_length[15:1]});
  assign quarter_to_boundary = (cell_length - change_phase) >> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction       <= '0;
      correction_valid <= 1'b0;
    end else if (channel_reset) begin
      correction       <= '0;
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= change_seen;
      if (early_half) begin
        correction <= -{3'd0, change_phase[15:2]};
      end else begin
        correction <= {1'b0, quarter_to_boundary};
      end
    end
  end

  // phase counter and integrator
  logic [16:0] phase_sum;
  logic        cell_end;
  logic [16:0] integral;
  logic [16:0] integral_sum;

  assign phase_sum    = {1'b0, phase} + 17'd1 + (correction_valid ? correction : 17'd0);
  assign cell_end     = (phase_sum >= {1'b0, cell_length} + {16'd0, extend});
  assign integral_sum = integral + (level ? 17'd1 : 17'h1FFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      integral     <= '0;
      fraction_sum <= '0;
      extend       <= 1'b0;
      cell_valid   <= 1'b0;
      cell_value   <= 1'b0;
    end else if (channel_reset) begin
      phase        <= '0;
      integral     <= '0;
      fraction_sum <= '0;
      extend       <= 1'b0;
      cell_valid   <= 1'b0;
      cell_value   <= 1'b0;
    end else begin
      cell_valid <= cell_end;
      if (cell_end) begin
        phase                  <= '0;
        integral               <= '0;
        {extend, fraction_sum} <= {1'b0, fraction_sum} + {1'b0, cell_fraction};
        cell_value             <= !integral_sum[16];
      end else begin
        phase    <= phase_sum[15:0];
        integral <= integral_sum;
      end
    end
  end

endmodule
