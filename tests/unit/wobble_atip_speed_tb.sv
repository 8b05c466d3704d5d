// Unit testbench of the ATIP path: one disc read at 16x and at 1x must give every EFM frame the same tag
`timescale 1ns/1ps

module wobble_atip_speed_tb;

  // Disc layout in channel bits. Every ATIP frame is 98 x 588 bits with the same wobble, and the
  // EFM frames inside it are spread evenly, 98 of them or as many as planned. Each frame start lies
  // half an EFM frame from the nearest ATIP boundary, so the order of the two never depends on the
  // speed. The disc starts halfway through ATIP frame -1, which gives the loop and the cell phase
  // half a frame to settle before the first sync.
  localparam int  FRAME_BITS = 588;
  localparam int  ATIP_BITS = 98 * FRAME_BITS;
  localparam int  ATIP_FRAMES = 9;
  localparam int  FIRST_ATIP_FRAME = 60;
  localparam real ATIP_START = real'(FIRST_ATIP_FRAME * FRAME_BITS + FRAME_BITS / 2);
  localparam real DEVIATION = 1000.0 / 22050.0;
  localparam real BITS_PER_CYCLE_1X = 4.3218e6 / 100.0e6;
  localparam int  CRC_FAILED_FRAME = 3;
  localparam int  FIRST_TIME = (5 * 60 + 59) * 75 + 70;
  localparam int  MOST_FRAMES = 1200;

  int  efm_frames_in [-1:ATIP_FRAMES];
  real frame_start_at [MOST_FRAMES];

  function automatic real atip_start(int k);
    return ATIP_START + real'(k) * real'(ATIP_BITS);
  endfunction

  initial begin
    int n;
    for (int k = -1; k <= ATIP_FRAMES; k++) efm_frames_in[k] = 98;
    efm_frames_in[4] = 99;
    efm_frames_in[5] = 97;
    efm_frames_in[6] = 103;
    for (n = 0; n <= FIRST_ATIP_FRAME; n++) frame_start_at[n] = real'(n * FRAME_BITS);
    for (int k = 0; k <= ATIP_FRAMES; k++)
      for (int j = 0; j < efm_frames_in[k] && n < MOST_FRAMES; j++) begin
        frame_start_at[n] = atip_start(k) + (real'(j) + 0.5) * real'(ATIP_BITS) / real'(efm_frames_in[k]);
        n++;
      end
  end

  // BCD times and the CRC-14 of the specification, bit-serial
  function automatic logic [23:0] bcd_time(int frames);
    int minute;
    int second;
    int frame;
    frame  = frames % 75;
    second = (frames / 75) % 60;
    minute = (frames / 4500) % 100;
    return {4'(minute / 10), 4'(minute % 10), 4'(second / 10), 4'(second % 10), 4'(frame / 10), 4'(frame % 10)};
  endfunction

  function automatic logic [13:0] crc14(logic [23:0] data);
    logic [13:0] register;
    logic        feedback;
    register = '0;
    for (int i = 23; i >= 0; i--) begin
      feedback = data[i] ^ register[13];
      register = {register[12:0], 1'b0};
      if (feedback) register ^= 14'b01_0100_1001_0101;
    end
    return register;
  endfunction

  // Biphase-mark cells of ATIP frame k: the sync, then each bit as a change and, for a 1, a second change
  function automatic void frame_cells(int k, bit level_before, output bit cells [84]);
    logic [23:0] data;
    logic [13:0] check;
    logic [7:0]  sync;
    bit          level;
    data = bcd_time(FIRST_TIME + k);
    check = ~crc14(data);
    if (k == CRC_FAILED_FRAME) check[5] = !check[5];
    sync = level_before ? 8'b0001_0111 : 8'b1110_1000;
    for (int i = 0; i < 8; i++) cells[i] = sync[7 - i];
    level = sync[0];
    for (int i = 0; i < 38; i++) begin
      bit value;
      value = (i < 24) ? data[23 - i] : check[13 - (i - 24)];
      cells[8 + 2 * i] = !level;
      cells[9 + 2 * i] = value ? level : !level;
      level = cells[9 + 2 * i];
    end
  endfunction

  // One disc under one head. The wobble phase is a function of the disc position alone, so both
  // speeds see the same wobble, whatever their step.
  class disc_player;
    real speed;
    real position;
    int  frame;
    int  cell_number;
    bit  cells [84];
    real cell_start;
    real cell_length;
    real phase_at_cell;
    int  next_efm_frame;

    function new(real disc_speed);
      bit level;
      speed = disc_speed;
      position = 0.0;
      frame = -1;
      level = 1'b0;
      frame_cells(frame, level, cells);
      cell_length = real'(ATIP_BITS) / 84.0;
      cell_number = int'($floor((position - atip_start(frame)) / cell_length));
      cell_start = atip_start(frame) + real'(cell_number) * cell_length;
      phase_at_cell = 0.0;
      next_efm_frame = 0;
    endfunction

    function real rate();
      return 294.0 / real'(ATIP_BITS) * (1.0 + (cells[cell_number] ? DEVIATION : -DEVIATION));
    endfunction

    // Moves on by one clk cycle; returns 1 when an EFM frame's sync has just ended
    function bit step();
      bit frame_started;
      position += speed * BITS_PER_CYCLE_1X;
      while (position >= cell_start + cell_length) begin
        phase_at_cell += cell_length * rate();
        phase_at_cell -= $floor(phase_at_cell);
        cell_start += cell_length;
        cell_number++;
        if (cell_number == 84) begin
          bit level;
          level = cells[83];
          frame++;
          frame_cells(frame, level, cells);
          cell_number = 0;
          cell_start = atip_start(frame);
          cell_length = real'(ATIP_BITS) / 84.0;
        end
      end
      frame_started = (position >= frame_start_at[next_efm_frame]);
      if (frame_started) next_efm_frame++;
      return frame_started;
    endfunction

    function bit wobble();
      real phase;
      phase = phase_at_cell + (position - cell_start) * rate();
      return (phase - $floor(phase)) < 0.5;
    endfunction
  endclass

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_io = 1'b0;
  logic rst_n = 1'b1;
  logic rst_io_n = 1'b1;
  logic channel_reset = 1'b1;

  always #5 clk = !clk;

  always @(posedge clk) clk_io <= !clk_io;

  // The same unit at both speeds
  localparam int SPEEDS = 2;
  localparam int SPEED [SPEEDS] = '{16, 1};

  logic [SPEEDS-1:0]       wobble = '0;
  logic [SPEEDS-1:0]       frame_start = '0;
  logic [SPEEDS-1:0][31:0] atip_tag;
  logic [SPEEDS-1:0][23:0] atip_time;
  logic [SPEEDS-1:0]       atip_locked;
  logic [SPEEDS-1:0]       atip_crc_error;
  logic [SPEEDS-1:0]       atip_realigned;

  for (genvar s = 0; s < SPEEDS; s++) begin : g_unit
    wobble_atip u_wobble (
      .clk            (clk),
      .rst_n          (rst_n),
      .clk_io         (clk_io),
      .rst_io_n       (rst_io_n),
      .channel_reset  (channel_reset),
      .wobble         (wobble[s]),
      .speed          (5'(SPEED[s])),
      .frame_start    (frame_start[s]),
      .efm_locked     (1'b1),
      .atip_custom    (1'b0),
      .atip_generator (14'h1495),
      .atip_check_mask(14'h3FFF),
      .atip_sync      (8'hE8),
      .atip_tag       (atip_tag[s]),
      .atip_time      (atip_time[s]),
      .atip_locked    (atip_locked[s]),
      .atip_crc_error (atip_crc_error[s]),
      .atip_realigned (atip_realigned[s])
    );
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message, bit show = 1'b1);
    errors++;
    if (show) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Tags by the rules of the specification (section Position tag), from the disc positions. ATIP lock
  // comes at the sync of frame 1, the second one the unit can see, and every later frame ends in a boundary.
  logic [31:0] expected [MOST_FRAMES];
  logic [23:0] expected_register [MOST_FRAMES];
  int expected_realigns = 0;
  int expected_crc_errors = 0;
  int last_frame = 0;

  task automatic plan_tags();
    int  index;
    int  atip_time_now;
    bit  seen;
    int  boundary_next;
    index = 0;
    atip_time_now = 0;
    seen = 1'b0;
    boundary_next = 1;
    for (int n = 0; n < MOST_FRAMES; n++) begin
      real start;
      start = frame_start_at[n];
      if (boundary_next > ATIP_FRAMES - 1) begin
        last_frame = n - 1;
        break;
      end
      while (atip_start(boundary_next + 1) < start && boundary_next < ATIP_FRAMES) begin
        bit near;
        bit time_frame;
        int index_before;
        time_frame = (boundary_next != CRC_FAILED_FRAME);
        if (!time_frame) expected_crc_errors++;
        index_before = index;
        near = (index <= 2) || (index >= 96);
        if (!near) begin
          index = 0;
          if (seen) expected_realigns++;
        end
        if (time_frame) begin
          atip_time_now = (index < 49) ? FIRST_TIME + boundary_next + 1 : FIRST_TIME + boundary_next;
          seen = 1'b1;
        end else if (!near && index_before >= 49) begin
          atip_time_now++;
        end
        boundary_next++;
      end
      expected[n] = {bcd_time(atip_time_now), seen, 7'(index)};
      expected_register[n] = bcd_time(atip_time_now);
      if (index == 97) begin
        index = 0;
        atip_time_now++;
      end else begin
        index++;
      end
    end
  endtask

  // Players, tags at every frame start, and both speeds against the rules and each other
  disc_player player [SPEEDS];
  logic [31:0] seen_tag [SPEEDS][MOST_FRAMES];
  int frames_seen [SPEEDS] = '{0, 0};
  int realigns [SPEEDS] = '{0, 0};
  int crc_errors [SPEEDS] = '{0, 0};
  int first_valid [SPEEDS] = '{-1, -1};
  int mismatches [SPEEDS] = '{0, 0};
  bit running = 1'b0;
  bit register_due [SPEEDS] = '{0, 0};

  always @(negedge clk) begin
    if (running) begin
      for (int s = 0; s < SPEEDS; s++) begin
        if (register_due[s]) begin
          int n;
          n = frames_seen[s] - 1;
          register_due[s] = 1'b0;
          if (atip_time[s] !== expected_register[n])
            fail($sformatf("%0dx frame %0d: CH_ATIP_TIME %06h, rules give %06h", SPEED[s], n, atip_time[s], expected_register[n]),
                 mismatches[s] <= 5);
        end
        frame_start[s] = 1'b0;
        if (frames_seen[s] <= last_frame && player[s].step()) begin
          int n;
          n = frames_seen[s];
          frame_start[s] = 1'b1;
          seen_tag[s][n] = atip_tag[s];
          if (atip_tag[s][7] && first_valid[s] < 0) first_valid[s] = n;
          if (atip_tag[s] !== expected[n]) begin
            mismatches[s]++;
            fail($sformatf("%0dx frame %0d: tag %06h valid %0b index %0d, rules give %06h valid %0b index %0d", SPEED[s], n,
                           atip_tag[s][31:8], atip_tag[s][7], atip_tag[s][6:0], expected[n][31:8], expected[n][7], expected[n][6:0]),
                 mismatches[s] <= 5);
          end
          frames_seen[s]++;
          register_due[s] = 1'b1;
        end
      end
    end
  end

  always @(negedge clk_io) begin
    if (running)
      for (int s = 0; s < SPEEDS; s++) wobble[s] <= player[s].wobble();
  end

  // the faster disc stops at the last planned frame, and its unit idles from then on
  always @(posedge clk) begin
    if (running)
      for (int s = 0; s < SPEEDS; s++) if (frames_seen[s] <= last_frame) begin
        if (atip_realigned[s]) realigns[s]++;
        if (atip_crc_error[s]) crc_errors[s]++;
      end
  end

  initial begin
    int differences;
    plan_tags();
    for (int s = 0; s < SPEEDS; s++) player[s] = new(real'(SPEED[s]));

    #1;
    rst_n = 1'b0;
    rst_io_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk_io);
    rst_io_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    channel_reset = 1'b0;
    running = 1'b1;

    wait (frames_seen[SPEEDS - 1] > last_frame);
    repeat (10) @(negedge clk);
    running = 1'b0;

    // the same disc position, the same tag
    differences = 0;
    for (int n = 0; n <= last_frame; n++)
      if (seen_tag[0][n] !== seen_tag[1][n]) begin
        differences++;
        fail($sformatf("frame %0d: tag %08h at 16x, %08h at 1x", n, seen_tag[0][n], seen_tag[1][n]), differences <= 5);
      end
    for (int s = 0; s < SPEEDS; s++) begin
      if (frames_seen[s] != last_frame + 1) fail($sformatf("%0dx: %0d frame starts, planned %0d", SPEED[s], frames_seen[s], last_frame + 1));
      if (realigns[s] != expected_realigns) fail($sformatf("%0dx: %0d realignments, rules give %0d", SPEED[s], realigns[s], expected_realigns));
      if (crc_errors[s] != expected_crc_errors) fail($sformatf("%0dx: %0d CRC errors, planned %0d", SPEED[s], crc_errors[s], expected_crc_errors));
      if (first_valid[s] < 0) fail($sformatf("%0dx: no valid tag", SPEED[s]));
      $display("%0dx: %0d frame starts, first valid tag at frame %0d, %0d realignments, %0d CRC errors, %0d tags off the rules",
               SPEED[s], frames_seen[s], first_valid[s], realigns[s], crc_errors[s], mismatches[s]);
    end
    $display("tags compared: %0d frames, %0d differ between the speeds, %0d clk cycles", last_frame + 1, differences, cycle);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $error("UNIT FAIL with %0d errors", errors);
      $display("UNIT FAIL");
      $finish;
    end
  end

  initial begin
    #(200.0e6);
    fail("watchdog");
    $error("UNIT FAIL watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
