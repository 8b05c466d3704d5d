// C2 word decoder with the parameters that rs_decoder gives its u_c2 at the chip's width
module c2_word_decoder
  import berneray_pkg::*;
  import rs_code_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [RS_SYMBOLS_PER_CYCLE-1:0][7:0] in_symbol,
  input  logic [RS_SYMBOLS_PER_CYCLE-1:0] in_flag,
  output logic out_valid,
  output logic out_first,
  output logic [RS_SYMBOLS_PER_CYCLE-1:0][7:0] out_symbol,
  output logic out_failed,
  output logic [1:0] out_result
);

  rs_word_decoder #(
    .LENGTH(C2_LENGTH),
    .PARITY_LANE(C2_PARITY_LANE),
    .INVERTED_LANES('0),
    .MAX_ERRORS(1),
    .ERRORS_WITH_FLAGS(1'b0),
    .SYMBOLS_PER_CYCLE(RS_SYMBOLS_PER_CYCLE)
  ) u_c2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_symbol(in_symbol),
    .in_flag(in_flag),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_symbol(out_symbol),
    .out_failed(out_failed),
    .out_result(out_result)
  );

endmodule
