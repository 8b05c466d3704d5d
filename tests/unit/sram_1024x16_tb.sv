// Unit testbench of the SRAM wrapper against the PDK's behavioural macro model
`timescale 1ns/1ps

module sram_1024x16_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        access = 1'b0;
  logic        write = 1'b0;
  logic [9:0]  address = '0;
  logic [15:0] write_data = '0;
  logic [15:0] read_data;
  logic        bist_mode = 1'b0;
  logic        bist_access = 1'b0;
  logic        bist_write = 1'b0;
  logic [9:0]  bist_address = '0;
  logic [15:0] bist_write_data = '0;

  int errors = 0;
  int reads_checked = 0;
  int guard_drops = 0;

  logic [15:0] shadow [1024];
  logic        known [1024];

  // Expected read data: an access in cycle t is seen in cycle t+2
  logic        expect_valid [2];
  logic [15:0] expect_value [2];

  // Reads of either port in the last two cycles; read_data may change only two cycles after one
  logic        read_issued [2];
  logic        read_seen = 1'b0;
  logic [15:0] read_data_last;
  int          holds_checked = 0;

  sram_1024x16 dut (.*);

  always #5 clk = !clk;

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic request(input logic on_bist, input logic is_write, input logic [9:0] where,
                         input logic [15:0] value);
    if (on_bist) begin
      bist_access = 1'b1;
      bist_write = is_write;
      bist_address = where;
      bist_write_data = value;
      access = 1'b0;
    end else begin
      access = 1'b1;
      write = is_write;
      address = where;
      write_data = value;
      bist_access = 1'b0;
    end
  endtask

  task automatic idle();
    access = 1'b0;
    bist_access = 1'b0;
    write = 1'b0;
    bist_write = 1'b0;
  endtask

  // One clock with the reference model updated from what the macro really saw
  task automatic step();
    logic enabled;
    logic bist_side;
    #1;
    bist_side = dut.u_macro.A_BIST_EN;
    enabled = bist_side ? dut.u_macro.A_BIST_MEN : dut.u_macro.A_MEN;
    @(posedge clk);
    expect_valid[1] = expect_valid[0];
    expect_value[1] = expect_value[0];
    expect_valid[0] = 1'b0;
    read_issued[1] = read_issued[0];
    read_issued[0] = 1'b0;
    if ((bist_side ? bist_access : access) && !enabled) begin
      guard_drops++;
    end
    if (enabled) begin
      if (bist_side ? bist_write : write) begin
        shadow[bist_side ? bist_address : address] = bist_side ? bist_write_data : write_data;
        known[bist_side ? bist_address : address] = 1'b1;
      end else begin
        read_issued[0] = 1'b1;
        if (known[bist_side ? bist_address : address]) begin
          expect_valid[0] = 1'b1;
          expect_value[0] = shadow[bist_side ? bist_address : address];
        end
      end
    end
    #1;
    if (read_issued[1]) begin
      read_seen = 1'b1;
    end else if (read_seen) begin
      holds_checked++;
      if (read_data !== read_data_last) begin
        errors++;
        $display("ERROR: read_data changed from %h to %h at %0t with no read two cycles before",
                 read_data_last, read_data, $time);
      end
    end
    read_data_last = read_data;
    if (expect_valid[1]) begin
      reads_checked++;
      if (read_data !== expect_value[1]) begin
        errors++;
        $display("ERROR: read_data %h, expected %h at %0t", read_data, expect_value[1], $time);
      end
    end
  endtask

  // Guard rule checked at the macro pins
  logic [1:0] enable_history = '0;
  logic [1:0] access_history = '0;

  always @(posedge clk) begin
    if (rst_n && (enable_history[0] != enable_history[1]) && (access_history != 2'b00)) begin
      errors++;
      $display("ERROR: macro access next to an A_BIST_EN change at %0t", $time);
    end
    enable_history <= {enable_history[0], dut.u_macro.A_BIST_EN};
    access_history <= {access_history[0], dut.u_macro.A_MEN | dut.u_macro.A_BIST_MEN};
  end

  initial begin
    for (int i = 0; i < 1024; i++) begin
      known[i] = 1'b0;
    end
    for (int i = 0; i < 2; i++) begin
      expect_valid[i] = 1'b0;
      read_issued[i] = 1'b0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) step();

    // Functional port: fill, then mixed traffic
    for (int i = 0; i < 1024; i++) begin
      request(1'b0, 1'b1, 10'(i), 16'($urandom));
      step();
    end
    for (int i = 0; i < 4000; i++) begin
      request(1'b0, ($urandom % 3) == 0, 10'($urandom), 16'($urandom));
      step();
    end
    idle();
    step();

    // Mode changes with traffic asked for in every cycle around them
    for (int change = 0; change < 40; change++) begin
      int hold_cycles;
      hold_cycles = 1 + ($urandom % 6);
      bist_mode = !bist_mode;
      for (int i = 0; i < hold_cycles + 4; i++) begin
        request($urandom % 2, $urandom % 2, 10'($urandom), 16'($urandom));
        step();
      end
    end
    idle();
    bist_mode = 1'b1;
    repeat (4) step();

    // BIST port alone, and the functional port ignored meanwhile
    for (int i = 0; i < 2000; i++) begin
      request(1'b1, ($urandom % 2) == 0, 10'($urandom), 16'($urandom));
      if (($urandom % 4) == 0) begin
        access = 1'b1;
        write = 1'b1;
        address = 10'($urandom);
        write_data = 16'hDEAD;
      end
      step();
    end
    idle();
    bist_mode = 1'b0;
    repeat (4) step();
    for (int i = 0; i < 2000; i++) begin
      request(1'b0, 1'b0, 10'($urandom), 16'h0);
      step();
    end
    idle();
    repeat (4) step();

    if (reads_checked < 4000) begin
      errors++;
      $display("ERROR: only %0d reads checked", reads_checked);
    end
    if (holds_checked < 2000) begin
      errors++;
      $display("ERROR: read_data held through only %0d cycles without a read", holds_checked);
    end
    if (guard_drops == 0) begin
      errors++;
      $display("ERROR: no access was asked for inside a guard cycle");
    end
    $display("reads checked %0d, cycles of held read data %0d, accesses dropped in guard cycles %0d",
             reads_checked, holds_checked, guard_drops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
