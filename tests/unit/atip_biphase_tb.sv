// Unit testbench of atip_biphase: every cell value against a count of the level samples in the cell
`timescale 1ns/1ps

module atip_biphase_tb;

  // centre half periods at 16x, 17x and 12x, in 1/128 cycles as the period loop gives them
  localparam logic [19:0] CENTRES [3] = '{20'd18141, 20'd17073, 20'd24187};
  localparam int RESETS_PER_CENTRE = 40;
  localparam int NEAR_CELLS_PER_CENTRE = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        channel_reset = 1'b1;
  logic        level = 1'b0;
  logic [19:0] centre = CENTRES[0];
  logic        cell_valid;
  logic        cell_value;

  atip_biphase dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_reset (channel_reset),
    .level         (level),
    .centre        (centre),
    .cell_valid    (cell_valid),
    .cell_value    (cell_value)
  );

  always #5 clk = ~clk;

  int errors = 0;

  // Reference: the level samples of the cell so far, counted in the middle of every cycle. A cell
  // takes the level in every cycle from the one that presents the previous cell (or the first
  // cycle after a channel reset) up to the cycle before its own cell_valid.
  int  ones = 0;
  int  zeros = 0;
  bit  first_cell = 1'b1;
  int  cells = 0;
  int  first_cells = 0;
  int  first_cells_near = 0;
  int  near_cells = 0;
  int  ties = 0;
  int  just_below = 0;
  int  cell_length;

  assign cell_length = int'((7 * centre) >> 7);

  always @(negedge clk) begin
    int  difference;
    bit  expected;
    if (!rst_n) begin
      ones = 0;
      zeros = 0;
      first_cell = 1'b1;
    end else begin
      if (cell_valid === 1'b1) begin
        difference = ones - zeros;
        expected = (ones >= zeros);
        cells++;
        if (difference >= -2 && difference <= 2) near_cells++;
        if (difference == 0) ties++;
        if (difference == -1 || difference == -2) just_below++;
        if (first_cell) begin
          first_cells++;
          if (difference < 0 && difference > -cell_length / 4) first_cells_near++;
        end
        if (cell_value !== expected) begin
          errors++;
          $display("ERROR: atip_biphase_tb: %scell %0d at %0.1f us: level 1 in %0d and 0 in %0d of its %0d cycles, cell_value %b, the rule gives %b",
                   first_cell ? "first cell after a channel reset, " : "", cells, $realtime / 1000.0, ones, zeros,
                   ones + zeros, cell_value, expected);
        end
        ones = 0;
        zeros = 0;
        first_cell = 1'b0;
      end
      if (channel_reset) begin
        ones = 0;
        zeros = 0;
        first_cell = 1'b1;
      end else if (level) begin
        ones++;
      end else begin
        zeros++;
      end
    end
  end

  // Stimulus runs one cycle at a time, changing inputs just after the rising edge. The level may
  // change only as the period loop changes it: at least half a centre period after the last change,
  // and it is 0 in a channel reset and for half a centre period after it.
  int cycle = 0;
  int last_change = 0;
  int cell_start = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cell_valid) cell_start <= cycle;
  end

  function automatic int shortest_run();
    return int'(centre >> 7) / 2 + 1;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  // toggle the level at the given cycle of the current cell, or as soon after it as is legal
  task automatic toggle_at(input int offset);
    while (cycle - cell_start < offset || cycle - last_change < shortest_run()) begin
      step();
    end
    level = !level;
    last_change = cycle;
  endtask

  task automatic next_cell();
    while (!cell_valid) step();
    step();
  endtask

  task automatic channel_reset_pulse(input int length);
    channel_reset = 1'b1;
    level = 1'b0;
    wait_cycles(length);
    channel_reset = 1'b0;
    last_change = cycle;
    cell_start = cycle;
  endtask

  // A cell whose two level changes balance their own phase corrections and leave it near a tie
  task automatic near_tie_cell();
    int first;
    int second;
    first = 2 * cell_length / 7 + $urandom_range(0, 6) - 3;
    second = cell_length - first + first / 4 + $urandom_range(0, 6) - 3;
    if ($urandom_range(0, 3) == 0) toggle_at(1);
    toggle_at(first);
    toggle_at(second);
    next_cell();
  endtask

  initial begin
    // a real falling edge of rst_n for the asynchronous resets
    #3;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    wait_cycles(3);

    foreach (CENTRES[c]) begin
      centre = CENTRES[c];
      channel_reset_pulse(3);

      // Releases from a channel reset, each followed by a first cell that changes level once,
      // then a few cells of random level runs. Some resets fall in the middle of a cell.
      for (int r = 0; r < RESETS_PER_CENTRE; r++) begin
        channel_reset_pulse($urandom_range(1, 6));
        toggle_at(cell_length / 2 + $urandom_range(0, cell_length / 10));
        next_cell();
        repeat ($urandom_range(0, 3)) begin
          toggle_at($urandom_range(0, cell_length));
          if ($urandom_range(0, 1)) toggle_at($urandom_range(0, cell_length));
          next_cell();
        end
        if ($urandom_range(0, 1)) wait_cycles($urandom_range(1, cell_length));
      end

      // constant cells of both values, then cells around a tie
      channel_reset_pulse(2);
      wait_cycles(3 * cell_length);
      toggle_at(0);
      wait_cycles(3 * cell_length);
      repeat (NEAR_CELLS_PER_CENTRE) near_tie_cell();
    end

    $display("atip_biphase_tb: %0d cells, %0d first cells after a channel reset (%0d of them within a quarter cell below a tie)",
             cells, first_cells, first_cells_near);
    $display("atip_biphase_tb: %0d cells within 2 of a tie, %0d ties, %0d at 1 or 2 below a tie",
             near_cells, ties, just_below);
    if (first_cells_near < 20 || ties < 10 || just_below < 10) begin
      errors++;
      $display("ERROR: atip_biphase_tb: the stimulus missed the cells that the rule is about");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #500ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
