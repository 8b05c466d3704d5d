// Bit-serial ATIP CRC-14 with a programmable generator (x^14 implied)

module atip_crc_serial (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        shift,
  input  logic        data_bit,
  input  logic [13:0] generator,
  output logic [13:0] remainder
);

  logic feedback;

  assign feedback = remainder[13] ^ data_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (clear) begin
      remainder <= '0;
    end else if (shift) begin
      remainder <= {remainder[12:0], 1'b0} ^ (feedback ? generator : 14'd0);
    end
  end

endmodule
