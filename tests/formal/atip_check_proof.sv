// The programmable ATIP check with the registers' reset values against the fixed check

module atip_check_proof
  import berneray_pkg::*;
(
  input logic        clk,
  input logic [23:0] time_bits,
  input logic [13:0] check_bits
);

  // any time and check word, taken in the first cycle, then shifted in from bit 23 down
  logic        loaded = 1'b0;
  logic [4:0]  shifts = 5'd0;
  logic [23:0] data = 24'd0;
  logic [23:0] queue = 24'd0;
  logic [13:0] check_word = 14'd0;
  logic        done;

  always_ff @(posedge clk) begin
    if (!loaded) begin
      data       <= time_bits;
      queue      <= time_bits;
      check_word <= check_bits;
      loaded     <= 1'b1;
    end else if (!done) begin
      shifts <= shifts + 5'd1;
      queue  <= {queue[22:0], 1'b0};
    end
  end

  assign done = (shifts == 5'd24);

  logic [13:0] remainder;
  logic [13:0] parallel;

  atip_crc_serial u_serial (
    .clk       (clk),
    .rst_n     (1'b1),
    .clear     (!loaded),
    .shift     (loaded && !done),
    .data_bit  (queue[23]),
    .generator (ATIP_GENERATOR_DEFAULT),
    .remainder (remainder)
  );

  atip_crc u_parallel (
    .data  (data),
    .check (parallel)
  );

`ifdef ATIP_CHECK_HOLD
  // nothing that the verdicts read changes after the last shift
  logic        was_done = 1'b0;
  logic [51:0] held = '0;

  always_ff @(posedge clk) begin
    was_done <= loaded && done;
    held     <= {remainder, data, check_word};
  end

  always_comb begin
    if (was_done) begin
      assert ({remainder, data, check_word} == held);
    end
  end
`else
  // the two verdicts: programmable with the reset mask, fixed against the inverted check bits
  always_comb begin
    if (loaded && done) begin
      assert ((remainder == (check_word ^ ATIP_CHECK_MASK_DEFAULT)) == (parallel == ~check_word));
      cover (remainder == (check_word ^ ATIP_CHECK_MASK_DEFAULT));
    end
  end
`endif

endmodule
