// Unit testbench for wobble_atip: FM wobble with biphase ATIP frames, CRC error, 97/99 syncs, index jump, speed change,
// missing ATIP syncs and a wobble that chatters at its crossings
`timescale 1ns / 1ps

module wobble_atip_tb;

  localparam int  ATIP_FRAMES   = 41;
  localparam int  CRC_BAD_FRAME = 6;
  localparam int  LONG_FRAME    = 12;
  localparam int  SHORT_FRAME   = 9;
  localparam int  JUMP_FRAME    = 15;
  localparam int  SPEED_FRAME   = 20;
  localparam int  RESET_FRAME   = 24;
  localparam int  MISS_FROM     = 28;
  localparam int  LOSS_FRAME    = 37;
  localparam int  CHATTER_FRAMES = 8;
  localparam int  CHATTER_SAMPLES = 8;
  localparam int  FIRST_SPEED   = 16;
  localparam int  SECOND_SPEED  = 10;
  localparam real DEVIATION     = 0.045;
  localparam logic [23:0] START_TIME = 24'h02_59_70;

  logic        clk = 1'b0;
  logic        clk_io = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_io_n = 1'b0;
  logic        channel_reset = 1'b1;
  logic        wobble = 1'b0;
  logic [4:0]  speed = 5'(FIRST_SPEED);
  logic        frame_start = 1'b0;

  logic [31:0] atip_tag;
  logic [23:0] atip_time;
  logic        atip_locked;
  logic        atip_crc_error;
  logic        atip_realigned;

  wobble_atip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_io         (clk_io),
    .rst_io_n       (rst_io_n),
    .channel_reset  (channel_reset),
    .wobble         (wobble),
    .speed          (speed),
    .frame_start    (frame_start),
    .efm_locked     (1'b1),
    .atip_custom    (1'b0),
    .atip_generator (14'h1495),
    .atip_check_mask(14'h3FFF),
    .atip_sync      (8'hE8),
    .atip_tag       (atip_tag),
    .atip_time      (atip_time),
    .atip_locked    (atip_locked),
    .atip_crc_error (atip_crc_error),
    .atip_realigned (atip_realigned)
  );

  always #5 clk = !clk;
  always @(posedge clk) clk_io <= !clk_io;

  int errors = 0;

  function automatic void fail(string text);
    $display("BENCH FAIL: %s (time %0t)", text, $time);
    errors++;
  endfunction

  // BCD time as a count of ATIP frames
  function automatic int frames_of(logic [23:0] t);
    int minute;
    int second;
    int frame;
    minute = 10 * int'(t[23:20]) + int'(t[19:16]);
    second = 10 * int'(t[15:12]) + int'(t[11:8]);
    frame  = 10 * int'(t[7:4]) + int'(t[3:0]);
    return (minute * 60 + second) * 75 + frame;
  endfunction

  function automatic logic [23:0] time_of(int count);
    int minute;
    int second;
    int frame;
    frame  = count % 75;
    second = (count / 75) % 60;
    minute = (count / 4500) % 100;
    return {4'(minute / 10), 4'(minute % 10), 4'(second / 10), 4'(second % 10), 4'(frame / 10), 4'(frame % 10)};
  endfunction

  // bit-serial CRC-14, x^14 + x^12 + x^10 + x^7 + x^4 + x^2 + 1
  function automatic logic [13:0] crc14(logic [23:0] data);
    logic [13:0] register;
    logic        feedback;
    register = '0;
    for (int i = 23; i >= 0; i--) begin
      feedback = data[i] ^ register[13];
      register = {register[12:0], 1'b0};
      if (feedback) register = register ^ 14'b01010010010101;
    end
    return register;
  endfunction

  // ATIP frames sent without their sync: two in a row, two more after one sync, then three
  function automatic bit sync_missing(int number);
    return number inside {28, 29, 31, 32, 35, 36, LOSS_FRAME};
  endfunction

  // channel levels of the ATIP frames
  bit  levels [$];
  bit  last_level = 1'b0;
  int  frames_built = 0;

  task automatic build_frame(int number);
    logic [23:0] data;
    logic [13:0] check;
    logic [37:0] payload;
    logic [7:0]  sync_cells;
    data  = time_of(frames_of(START_TIME) + number);
    check = ~crc14(data);
    if (number == CRC_BAD_FRAME) check[5] = !check[5];
    payload = {data, check};
    sync_cells = last_level ? 8'b00010111 : 8'b11101000;
    if (sync_missing(number)) begin
      // four biphase bits in place of the sync, which no run of three equal cells can match
      for (int i = 3; i >= 0; i--) begin
        last_level = !last_level;
        levels.push_back(last_level);
        if (i % 2 == 1) last_level = !last_level;
        levels.push_back(last_level);
      end
    end else begin
      for (int i = 7; i >= 0; i--) levels.push_back(sync_cells[i]);
      last_level = sync_cells[0];
    end
    for (int i = 37; i >= 0; i--) begin
      last_level = !last_level;
      levels.push_back(last_level);
      if (payload[i]) last_level = !last_level;
      levels.push_back(last_level);
    end
  endtask

  // disc model: wobble phase, cell timing, ATIP and EFM progress in frames
  real wobble_phase = 0.0;
  real cell_elapsed = 0.0;
  real atip_progress = 0.0;
  real efm_progress = 0.3;
  int  disc_speed = FIRST_SPEED;
  int  cell_number = 0;
  bit  cell_level = 1'b0;
  int  atip_frame_now = 0;
  bit  running = 1'b0;
  bit  chatter = 1'b0;
  bit  clean_level = 1'b0;
  bit  chatter_target = 1'b0;
  int  chatter_left = 0;

  function automatic real wobble_hz();
    return 22050.0 * disc_speed;
  endfunction

  always @(posedge clk_io) begin
    if (running) begin
      real cell_seconds;
      real step;
      real jitter;
      step = 20.0e-9;
      cell_seconds = 3.5 / wobble_hz();
      wobble_phase = wobble_phase + wobble_hz() * (1.0 + (cell_level ? DEVIATION : -DEVIATION)) * step;
      if (wobble_phase >= 1.0) wobble_phase = wobble_phase - 1.0;
      jitter = 0.01 * (real'($urandom_range(1000)) / 1000.0 - 0.5);
      clean_level = (wobble_phase + jitter < 0.5) || (wobble_phase + jitter >= 1.0);

      // Chatter: after each crossing the pin toggles for CHATTER_SAMPLES clk_io samples, each pulse one
      // sample (two clk samples) long, so the filter must take only the level that follows.
      if (chatter && chatter_left == 0 && clean_level != chatter_target) begin
        chatter_target = clean_level;
        chatter_left = CHATTER_SAMPLES;
      end
      if (chatter && chatter_left > 0) begin
        wobble <= (chatter_left % 2 == 1) ? !chatter_target : chatter_target;
        chatter_left--;
      end else begin
        wobble <= clean_level;
        chatter_target = clean_level;
      end
      cell_elapsed = cell_elapsed + step;
      if (cell_elapsed >= cell_seconds) begin
        cell_elapsed = cell_elapsed - cell_seconds;
        cell_number++;
        if (cell_number % 84 == 0) begin
          atip_frame_now = cell_number / 84;
          if (atip_frame_now == SPEED_FRAME) begin
            disc_speed = SECOND_SPEED;
            speed <= 5'(SECOND_SPEED);
          end
        end
        while (levels.size() <= cell_number) begin
          build_frame(frames_built);
          frames_built++;
        end
        cell_level = levels[cell_number];
      end
    end
  end

  // EFM frame starts, 98 to an ATIP frame, with the 99, 97 and jump cases
  always @(posedge clk) begin
    frame_start <= 1'b0;
    if (running) begin
      real rate;
      real previous_progress;
      rate = 1.0;
      if (atip_frame_now == LONG_FRAME) rate = 99.0 / 98.0;
      if (atip_frame_now == SHORT_FRAME) rate = 97.0 / 98.0;
      atip_progress = atip_progress + 10.0e-9 * wobble_hz() / 294.0;
      previous_progress = efm_progress;
      if (atip_frame_now == JUMP_FRAME && (atip_progress - JUMP_FRAME) < 0.25) rate = 1.0 + 5.0 / (0.25 * 98.0);
      efm_progress = efm_progress + rate * 10.0e-9 * wobble_hz() / 3.0;
      if ($floor(efm_progress) != $floor(previous_progress)) frame_start <= 1'b1;
    end
  end

  // tag checks at every frame start
  int  frame_starts = 0;
  int  realigns = 0;
  int  crc_errors_before_change = 0;
  int  crc_errors_after_change = 0;
  int  tags_checked = 0;
  int  last_position = 0;
  bit  last_valid = 1'b0;
  logic [23:0] last_time = '0;
  int  realign_frame = -1;
  bit  reset_done = 1'b0;
  time reset_at = 0;
  time relocked_at = 0;
  int  starts_in_frame [ATIP_FRAMES + CHATTER_FRAMES + 1];
  int  unlocked_after_change = 0;
  bit  realign_since = 1'b0;
  bit  ever_valid = 1'b0;
  bit  jump_pending = 1'b0;
  real worst_offset = 0.0;
  time valid_from = 0;

  always @(posedge clk) begin
    if (running) begin
      if (atip_realigned) begin
        realign_since = 1'b1;
        if (last_valid) begin
          realigns++;
          realign_frame = atip_frame_now;
        end
        jump_pending = 1'b0;
      end
      if (atip_frame_now >= SPEED_FRAME && atip_frame_now < RESET_FRAME && !atip_locked) unlocked_after_change++;
      if (atip_crc_error) begin
        if (atip_frame_now < SPEED_FRAME) crc_errors_before_change++;
        else crc_errors_after_change++;
      end
      if (atip_frame_now == JUMP_FRAME && (atip_progress - JUMP_FRAME) < 0.25) jump_pending = 1'b1;
      if (frame_start) begin
        logic [23:0] tag_time;
        logic        tag_valid;
        logic [6:0]  tag_index;
        int          position;
        real         offset;
        {tag_time, tag_valid, tag_index} = atip_tag;
        position = frames_of(tag_time) * 98 + int'(tag_index);
        frame_starts++;
        starts_in_frame[atip_frame_now]++;
        if (frame_starts > 1 && atip_time != last_time) fail($sformatf("atip_time %06h, last tag time %06h", atip_time, last_time));
        last_time = tag_time;
        if (tag_index > 7'd97) fail($sformatf("index %0d", tag_index));
        if (tag_valid && tag_time !== time_of(frames_of(tag_time)))
          fail($sformatf("tag time %06h is not a BCD disc time", tag_time));
        if (tag_valid) begin
          if (!ever_valid) valid_from = $time;
          ever_valid = 1'b1;
          offset = real'(position) - 98.0 * (real'(frames_of(START_TIME)) + atip_progress);
          if (!jump_pending) begin
            if (offset > 3.0 || offset < -3.0) fail($sformatf("tag %06h/%0d is %0.2f EFM frames from the disc position", tag_time, tag_index, offset));
            if (offset > worst_offset) worst_offset = offset;
            if (-offset > worst_offset) worst_offset = -offset;
          end
          if (last_valid && !realign_since && position != last_position + 1) begin
            fail($sformatf("tag %06h/%0d does not follow the last one", tag_time, tag_index));
          end
          tags_checked++;
        end else if (ever_valid && atip_frame_now < SPEED_FRAME) begin
          fail("valid dropped before the speed change");
        end
        last_valid = tag_valid;
        last_position = position;
        realign_since = 1'b0;
      end
    end
  end

  // ATIP lock from the frame of the first missing sync to the end of the main run
  int  lock_losses = 0;
  int  loss_frame = -1;
  bit  locked_before = 1'b0;
  bit  main_done = 1'b0;
  bit  chatter_running = 1'b0;
  int  chatter_crc_errors = 0;
  time chatter_from = 0;
  time chatter_valid_at = 0;

  always @(posedge clk) begin
    if (running && !main_done && atip_frame_now >= MISS_FROM) begin
      if (atip_frame_now == MISS_FROM && cell_number % 84 == 0 && !atip_locked) fail("ATIP not locked before the missing syncs");
      if (locked_before && !atip_locked) begin
        lock_losses++;
        if (loss_frame < 0) loss_frame = atip_frame_now;
      end
    end
    locked_before = atip_locked;
    if (chatter_running && atip_crc_error) chatter_crc_errors++;
    if (chatter_running && chatter_valid_at == 0 && atip_tag[7]) chatter_valid_at = $time;
  end

  // soft reset in mid-traffic
  always @(posedge clk) begin
    if (running && !reset_done && atip_frame_now == RESET_FRAME && cell_number % 84 == 40) begin
      reset_done = 1'b1;
      reset_at = $time;
      channel_reset <= 1'b1;
      repeat (20) @(posedge clk);
      if (atip_locked || atip_tag != 32'd0 || atip_time != 24'd0 || atip_crc_error || atip_realigned) fail("outputs active in soft reset");
      channel_reset <= 1'b0;
      last_time = '0;
      last_valid = 1'b0;
    end
    if (reset_done && relocked_at == 0 && atip_tag[7]) relocked_at = $time;
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk_io);
    rst_io_n <= 1'b1;
    repeat (4) @(posedge clk);
    channel_reset <= 1'b0;
    build_frame(0);
    frames_built = 1;
    cell_level = levels[0];
    for (int i = 0; i <= ATIP_FRAMES + CHATTER_FRAMES; i++) starts_in_frame[i] = 0;
    running = 1'b1;

    fork
      begin
        wait (atip_frame_now == ATIP_FRAMES);
      end
      begin
        repeat (8000000) @(posedge clk);
        fail("watchdog");
      end
    join_any

    if (starts_in_frame[LONG_FRAME] != 99 || starts_in_frame[SHORT_FRAME] != 97 || starts_in_frame[LONG_FRAME - 1] != 98) begin
      fail($sformatf("EFM frames in ATIP frames %0d, %0d, %0d: %0d, %0d, %0d", LONG_FRAME - 1, LONG_FRAME, SHORT_FRAME,
                     starts_in_frame[LONG_FRAME - 1], starts_in_frame[LONG_FRAME], starts_in_frame[SHORT_FRAME]));
    end
    if (!reset_done) fail("soft reset never applied");
    if (!ever_valid) fail("tag never valid");
    if (!atip_locked) fail("not locked at the end");
    if (!atip_tag[7]) fail("tag not valid at the end");
    if (crc_errors_before_change != 1) fail($sformatf("%0d CRC errors before the speed change, wanted 1", crc_errors_before_change));
    if (realigns != 1 || realign_frame != JUMP_FRAME + 1) begin
      fail($sformatf("%0d realignments after the first valid tag, last in ATIP frame %0d, wanted 1 in frame %0d", realigns, realign_frame, JUMP_FRAME + 1));
    end
    if (lock_losses != 1 || loss_frame != LOSS_FRAME)
      fail($sformatf("%0d ATIP lock losses over the missing syncs, first in ATIP frame %0d, wanted 1 in frame %0d",
                     lock_losses, loss_frame, LOSS_FRAME));

    main_done = 1'b1;

    // Chatter at every wobble crossing, at 16x after a soft reset. The pulses are shorter than the
    // four clk samples that an edge must hold, so both edges of a half period move by the same delay
    // and the ATIP frames must decode as on a clean wobble.
    @(posedge clk);
    channel_reset <= 1'b1;
    disc_speed = FIRST_SPEED;
    speed <= 5'(FIRST_SPEED);
    repeat (20) @(posedge clk);
    channel_reset <= 1'b0;
    last_time = '0;
    last_valid = 1'b0;
    chatter = 1'b1;
    chatter_running = 1'b1;
    chatter_from = $time;
    wait (atip_frame_now == ATIP_FRAMES + CHATTER_FRAMES);
    if (chatter_valid_at == 0) fail("no valid tag from a wobble that chatters at its crossings");
    if (!atip_locked || !atip_tag[7]) fail("ATIP lock or valid tag lost on a wobble that chatters at its crossings");
    if (chatter_crc_errors != 0) fail($sformatf("%0d CRC errors on a wobble that chatters at its crossings", chatter_crc_errors));
    $display("wobble_atip_tb: %0d frame starts, %0d tags checked, valid from %0t ns, worst offset %0.2f EFM frames",
             frame_starts, tags_checked, valid_from / 1000, worst_offset);
    $display("wobble_atip_tb: CRC errors %0d before and %0d after the speed change, %0d realignment in ATIP frame %0d",
             crc_errors_before_change, crc_errors_after_change, realigns, realign_frame);
    $display("wobble_atip_tb: ATIP lock lost for %0d clk cycles after the speed change, relocked %0t ns after the soft reset",
             unlocked_after_change, (relocked_at - reset_at) / 1000);
    $display("wobble_atip_tb: ATIP lock lost %0d times over the missing syncs, first in ATIP frame %0d", lock_losses, loss_frame);
    $display("wobble_atip_tb: chatter at the crossings over %0d ATIP frames: tag valid %0t ns after the soft reset, %0d CRC errors",
             CHATTER_FRAMES, chatter_valid_at == 0 ? 0 : (chatter_valid_at - chatter_from) / 1000, chatter_crc_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
