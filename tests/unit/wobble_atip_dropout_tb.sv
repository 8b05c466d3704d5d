// Unit testbench for wobble_atip: wobble dropouts over ATIP syncs, and position tags after ATIP lock and EFM relock
`timescale 1ns / 1ps

module wobble_atip_dropout_tb #(
  parameter int unsigned SCHEDULE_SEED = 32'h5EED_0001,
  parameter int unsigned JITTER_SEED = 32'h5EED_0002
);

  localparam real DEVIATION = 0.045;
  localparam logic [23:0] START_TIME = 24'h03_59_70;
  localparam int  ONE_SYNC_DROPOUTS = 16;
  localparam int  TWO_SYNC_DROPOUTS = 8;
  localparam int  RELEASES = 8;
  localparam int  EFM_DROPOUTS = 7;
  localparam int  PRINTED_MISSES = 3;

  logic        clk = 1'b0;
  logic        clk_io = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_io_n = 1'b0;
  logic        channel_reset = 1'b1;
  logic        wobble = 1'b0;
  logic [4:0]  speed = 5'd16;
  logic        frame_start = 1'b0;
  logic        efm_locked = 1'b1;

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
    .efm_locked     (efm_locked),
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

  // BCD time and frame counts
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

  // Two seeded generators, so that the schedule does not depend on how often the jitter is drawn
  int unsigned schedule_seed = SCHEDULE_SEED;
  int unsigned jitter_seed = JITTER_SEED;

  function automatic real schedule_uniform();
    schedule_seed = schedule_seed * 32'd1664525 + 32'd1013904223;
    return real'(schedule_seed >> 8) / 16777216.0;
  endfunction

  function automatic real jitter_uniform();
    jitter_seed = jitter_seed * 32'd1664525 + 32'd1013904223;
    return real'(jitter_seed >> 8) / 16777216.0;
  endfunction

  // Disc. ATIP frame n spans [n, n + 1) * atip_ns of disc time and carries START_TIME + n. EFM frame j
  // starts at efm_offset_ns + j * efm_ns with the offset below one EFM frame, so it lies in ATIP
  // frame j / 98 with index j % 98.
  int  disc_speed = 16;
  real wobble_hz;
  real cell_ns;
  real atip_ns;
  real efm_ns;
  real efm_offset_ns;
  real disc_origin = 0.0;
  bit  disc_running = 1'b0;

  bit  cell_levels [$];
  int  cell_sums [$];
  bit  last_level = 1'b0;
  int  frames_built = 0;
  bit  bad_frames [int];
  bit  covered_frames [int];

  function automatic real disc_time();
    return $realtime - disc_origin;
  endfunction

  function automatic int atip_frame_at(real t);
    return int'($floor(t / atip_ns));
  endfunction

  function automatic void build_frame(int number);
    logic [23:0] data;
    logic [13:0] check;
    logic [37:0] payload;
    logic [7:0]  sync_cells;
    data  = time_of(frames_of(START_TIME) + number);
    check = ~crc14(data);
    if (bad_frames.exists(number)) check[5] = !check[5];
    payload = {data, check};
    sync_cells = last_level ? 8'b00010111 : 8'b11101000;
    for (int i = 7; i >= 0; i--) begin
      cell_sums.push_back(cell_sums[cell_sums.size() - 1] + (sync_cells[i] ? 1 : -1));
      cell_levels.push_back(sync_cells[i]);
    end
    last_level = sync_cells[0];
    for (int i = 37; i >= 0; i--) begin
      for (int half = 0; half < 2; half++) begin
        if (half == 0 || payload[i]) last_level = !last_level;
        cell_sums.push_back(cell_sums[cell_sums.size() - 1] + (last_level ? 1 : -1));
        cell_levels.push_back(last_level);
      end
    end
  endfunction

  // FM wobble phase in periods, exact at every cell start: a 1 cell runs 4.5% fast
  function automatic bit wobble_at(real t);
    int  number;
    real phase;
    number = int'($floor(t / cell_ns));
    while (cell_levels.size() <= number) begin
      build_frame(frames_built);
      frames_built++;
    end
    phase = 3.5 * real'(number) + 3.5 * DEVIATION * real'(cell_sums[number])
          + wobble_hz * 1.0e-9 * (t - real'(number) * cell_ns) * (1.0 + (cell_levels[number] ? DEVIATION : -DEVIATION));
    phase = phase + 0.01 * (jitter_uniform() - 0.5);
    return (phase - $floor(phase)) < 0.5;
  endfunction

  // Held wobble pin: the disc runs on, only the pin stands still
  real hold_from = -1.0;
  real hold_to = -1.0;

  always @(posedge clk_io) begin
    if (disc_running) begin
      real t;
      t = disc_time();
      if (!(t >= hold_from && t < hold_to)) wobble <= wobble_at(t);
    end
  end

  // EFM front end. A plan breaks the syncs of frames first_broken up to relock_frame - 3: three
  // inserted frame starts, loss at the fourth missing sync, then three good syncs, of which the
  // third is handed on with efm_locked.
  bit  efm_plan_active = 1'b0;
  int  first_broken = 0;
  int  relock_frame = 0;
  int  last_efm_frame = -1;
  int  pulse_frame = 0;
  bit  expect_valid = 1'b0;
  bit  window_index_known = 1'b0;
  int  window_index = 0;
  int  window_tags = 0;
  int  inserted_starts = 0;

  function automatic real efm_cycles(int at_speed);
    return 3.0e8 / (22050.0 * real'(at_speed));
  endfunction

  task automatic start_disc(int new_speed, real efm_offset_cycles);
    channel_reset <= 1'b1;
    @(posedge clk);
    disc_running = 1'b0;
    disc_speed = new_speed;
    speed <= 5'(new_speed);
    wobble_hz = 22050.0 * real'(new_speed);
    cell_ns = 3.5e9 / wobble_hz;
    atip_ns = 84.0 * cell_ns;
    efm_ns = atip_ns / 98.0;
    efm_offset_ns = 10.0 * efm_offset_cycles;
    cell_levels.delete();
    cell_sums.delete();
    cell_sums.push_back(0);
    bad_frames.delete();
    covered_frames.delete();
    last_level = 1'b0;
    frames_built = 0;
    hold_from = -1.0;
    hold_to = -1.0;
    efm_plan_active = 1'b0;
    last_efm_frame = -1;
    efm_locked <= 1'b1;
    disc_origin = $realtime;
    disc_running = 1'b1;
    repeat (200) @(posedge clk);
  endtask

  task automatic wait_disc(real t);
    while (disc_time() < t) @(posedge clk);
  endtask

  // Runs of the tests, with their own counts
  localparam int CASE_SETUP = 0;
  localparam int CASE_ONE_SYNC = 1;
  localparam int CASE_TWO_SYNC = 2;
  localparam int CASE_RELEASE = 3;
  localparam int CASE_EFM_RELOCK = 4;
  localparam int CASE_SLOW = 5;
  localparam int CASES = 6;

  int  run_case = CASE_SETUP;
  int  run_checked = 0;
  int  run_wrong = 0;
  int  run_wrong_in_hold = 0;
  int  run_last_difference = 0;
  int  run_realigned = 0;
  int  run_violations = 0;
  int  run_lock_lost = 0;
  int  run_crc_covered = 0;
  int  run_crc_stray = 0;
  int  case_wrong [CASES];
  int  case_checked [CASES];
  int  case_violations [CASES];

  task automatic new_run(int which);
    run_case = which;
    run_checked = 0;
    run_wrong = 0;
    run_wrong_in_hold = 0;
    run_last_difference = 0;
    run_realigned = 0;
    run_violations = 0;
    run_lock_lost = 0;
    run_crc_covered = 0;
    run_crc_stray = 0;
  endtask

  function automatic void violation(string text);
    run_violations++;
    case_violations[run_case]++;
    if (run_violations <= PRINTED_MISSES) fail(text);
    else errors++;
  endfunction

  function automatic void check_tag(int j, logic [31:0] tag);
    logic [23:0] tag_time;
    logic        tag_valid;
    logic [6:0]  tag_index;
    int          expected;
    int          position;
    int          difference;
    int          tolerance;
    real         start_at;
    bit          in_hold;
    {tag_time, tag_valid, tag_index} = tag;
    start_at = efm_offset_ns + real'(j) * efm_ns;

    if (efm_plan_active && j >= relock_frame && j < 98 * (relock_frame / 98 + 1)) begin
      if (tag_valid) violation($sformatf("tag of EFM frame %0d valid between the EFM relock (frame %0d) and the next ATIP boundary", j, relock_frame));
      if (window_index_known && int'(tag_index) != (window_index + 1) % 98)
        violation($sformatf("index %0d after %0d between the EFM relock and the next ATIP boundary", tag_index, window_index));
      window_index_known = 1'b1;
      window_index = int'(tag_index);
      window_tags++;
    end
    if (efm_plan_active && j >= 98 * (relock_frame / 98 + 1) + 2 && !tag_valid)
      violation($sformatf("tag of EFM frame %0d not valid after the first ATIP boundary since the EFM relock", j));
    if (expect_valid && !tag_valid) violation($sformatf("tag of EFM frame %0d not valid while ATIP lock holds", j));
    if (!tag_valid) return;

    if (tag_index > 7'd97) violation($sformatf("index %0d", tag_index));
    if (tag_time !== time_of(frames_of(tag_time))) violation($sformatf("tag time %06h is not a BCD disc time", tag_time));
    expected = 98 * frames_of(START_TIME) + j;
    position = 98 * frames_of(tag_time) + int'(tag_index);
    difference = position - expected;
    tolerance = (j % 98 == 0 || j % 98 == 97) ? 1 : 0;
    in_hold = start_at >= hold_from && start_at < hold_to;
    run_checked++;
    case_checked[run_case]++;
    run_last_difference = difference;
    if (difference > tolerance || difference < -tolerance) begin
      if (in_hold && (run_case == CASE_ONE_SYNC || run_case == CASE_TWO_SYNC)) begin
        run_wrong_in_hold++;
      end else begin
        run_wrong++;
        case_wrong[run_case]++;
        if (run_wrong <= PRINTED_MISSES) begin
          fail($sformatf("tag %06h/%0d of EFM frame %0d is %0d frames from the disc position %06h/%0d",
                         tag_time, tag_index, j, difference, time_of(frames_of(START_TIME) + j / 98), j % 98));
        end else begin
          errors++;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (frame_start) check_tag(pulse_frame, atip_tag);
    frame_start <= 1'b0;
    if (disc_running) begin
      int j;
      j = int'($floor((disc_time() - efm_offset_ns) / efm_ns));
      if (j > last_efm_frame) begin
        last_efm_frame = j;
        if (efm_plan_active && j >= first_broken && j < relock_frame) begin
          if (j < first_broken + 3) begin
            frame_start <= 1'b1;
            pulse_frame = j;
            inserted_starts++;
          end else if (j == first_broken + 3) begin
            efm_locked <= 1'b0;
          end
        end else begin
          if (efm_plan_active && j == relock_frame) begin
            efm_locked <= 1'b1;
            window_index_known = 1'b0;
          end
          frame_start <= 1'b1;
          pulse_frame = j;
        end
      end
    end
  end

  // Boundary delay from the disc's ATIP frame end, per speed, from CRC error pulses of bad frames and
  // from the rise of the valid bit
  localparam int SPEEDS = 3;
  int  delay_count [SPEEDS][2];
  real delay_sum [SPEEDS][2];
  real delay_least [SPEEDS][2];
  real delay_most [SPEEDS][2];

  function automatic int speed_slot();
    return disc_speed == 5 ? 0 : disc_speed == 16 ? 1 : 2;
  endfunction

  function automatic void add_delay(int source, real cycles);
    int s;
    s = speed_slot();
    if (delay_count[s][source] == 0 || cycles < delay_least[s][source]) delay_least[s][source] = cycles;
    if (delay_count[s][source] == 0 || cycles > delay_most[s][source]) delay_most[s][source] = cycles;
    delay_sum[s][source] += cycles;
    delay_count[s][source]++;
  endfunction

  // Lock, CRC errors, realignments and the valid bit
  bit  expect_lock = 1'b0;
  bit  valid_before = 1'b0;

  always @(posedge clk) begin
    if (disc_running && !channel_reset) begin
      real t;
      int  end_number;
      real cycles;
      t = disc_time();
      end_number = int'($floor(t / atip_ns + 0.5));
      cycles = (t - real'(end_number) * atip_ns) / 10.0;
      if (expect_lock && !atip_locked) begin
        expect_lock = 1'b0;
        expect_valid = 1'b0;
        run_lock_lost++;
      end
      if (atip_crc_error) begin
        if (bad_frames.exists(end_number - 1)) begin
          add_delay(0, cycles);
        end else if (covered_frames.exists(end_number - 1)) begin
          run_crc_covered++;
        end else begin
          run_crc_stray++;
          violation($sformatf("CRC error at ATIP frame %0d, which no dropout covers (%0.0f cycles from its end)", end_number - 1, cycles));
        end
      end
      if (atip_realigned) begin
        run_realigned++;
        violation($sformatf("atip_realigned at %0.0f cycles from the end of ATIP frame %0d", cycles, end_number - 1));
      end
      if (atip_tag[7] && !valid_before) add_delay(1, cycles);
      valid_before = atip_tag[7];
    end else begin
      valid_before = 1'b0;
    end
  end

  // Waits for a valid tag at a frame start, up to a number of ATIP frames
  task automatic wait_valid(int most_frames, output bit found);
    real limit;
    limit = disc_time() + real'(most_frames) * atip_ns;
    found = 1'b0;
    while (!found && disc_time() < limit) begin
      @(posedge clk);
      if (frame_start && atip_tag[7] && atip_locked) found = 1'b1;
    end
  endtask

  task automatic release_channel(real at);
    wait_disc(at);
    channel_reset <= 1'b0;
    @(posedge clk);
  endtask

  // Test 1 at 16x: wobble dropouts over one and over two ATIP syncs
  int dropouts_lost [3];
  int dropouts_done [3];
  int next_dropout_frame = 0;

  task automatic wobble_dropout(int which, real from_cells, real to_cells, int span);
    int frame;
    bit found;
    new_run(which);
    frame = next_dropout_frame;
    forever begin
      if (atip_frame_at(disc_time()) >= frame) frame = atip_frame_at(disc_time()) + 1;
      wait_disc(real'(frame) * atip_ns);
      if (atip_locked && atip_tag[7]) break;
      wait_valid(12, found);
      if (!found) violation("ATIP lock and valid tags not regained before a dropout");
      frame = atip_frame_at(disc_time()) + 2;
    end
    for (int k = frame; k < frame + span; k++) covered_frames[k] = 1'b1;
    hold_from = (84.0 * real'(frame) + from_cells) * cell_ns;
    hold_to = (84.0 * real'(frame) + to_cells) * cell_ns;
    wait_disc(hold_from - cell_ns);
    expect_lock = atip_locked;
    expect_valid = atip_locked;
    wait_disc(real'(frame + span + 2) * atip_ns);
    dropouts_done[which]++;
    if (run_lock_lost != 0) begin
      dropouts_lost[which]++;
      violation($sformatf("ATIP lock lost in a wobble dropout of %0.1f cells from cell %0.1f of ATIP frame %0d",
                          to_cells - from_cells, from_cells, frame));
    end
    $display("wobble_atip_dropout_tb: %s dropout %2d: pin held from cell %5.1f to %5.1f of ATIP frame %0d, lock %s, CRC errors %0d covered %0d other, tags %0d checked %0d off after the dropout %0d off during it",
             which == CASE_ONE_SYNC ? "one-sync" : "two-sync", dropouts_done[which], from_cells, to_cells, frame,
             run_lock_lost != 0 ? "LOST" : "held", run_crc_covered, run_crc_stray, run_checked, run_wrong, run_wrong_in_hold);
    next_dropout_frame = frame + span + 2;
  endtask

  task automatic test_wobble_dropouts();
    bit  found;
    int  first;
    real from_cells;
    real to_cells;
    start_disc(16, 0.5 * efm_cycles(16));
    release_channel(40.0 * cell_ns);
    wait_valid(8, found);
    if (!found) fail("16x: no valid tag after the release");

    // bad frames for the boundary delay
    first = atip_frame_at(disc_time()) + 2;
    for (int k = first; k < first + 12; k++) bad_frames[k] = 1'b1;
    wait_disc(real'(first + 13) * atip_ns);
    next_dropout_frame = first + 13;

    for (int i = 0; i < ONE_SYNC_DROPOUTS; i++) begin
      from_cells = 20.0 + 10.0 * (real'(i) + schedule_uniform()) / real'(ONE_SYNC_DROPOUTS);
      to_cells = from_cells + 67.0 + 34.0 * (real'((i * 7 + 3) % ONE_SYNC_DROPOUTS) + schedule_uniform()) / real'(ONE_SYNC_DROPOUTS);
      wobble_dropout(CASE_ONE_SYNC, from_cells, to_cells, 2);
    end
    for (int i = 0; i < TWO_SYNC_DROPOUTS; i++) begin
      from_cells = 20.0 + 10.0 * (real'(i) + schedule_uniform()) / real'(TWO_SYNC_DROPOUTS);
      to_cells = 168.0 + 10.0 + 20.0 * (real'((i * 3 + 1) % TWO_SYNC_DROPOUTS) + schedule_uniform()) / real'(TWO_SYNC_DROPOUTS);
      wobble_dropout(CASE_TWO_SYNC, from_cells, to_cells, 3);
    end
    expect_lock = 1'b0;
    expect_valid = 1'b0;
    $display("wobble_atip_dropout_tb: ATIP lock lost in %0d of %0d one-sync and %0d of %0d two-sync wobble dropouts",
             dropouts_lost[CASE_ONE_SYNC], dropouts_done[CASE_ONE_SYNC], dropouts_lost[CASE_TWO_SYNC], dropouts_done[CASE_TWO_SYNC]);
  endtask

  // Test 2, case A at 17x: channel released near the end of an ATIP frame
  int releases_off = 0;

  task automatic test_releases(real efm_offset_cycles);
    bit  found;
    int  frame;
    int  first;
    real release_cells;
    start_disc(17, efm_offset_cycles);
    frame = 1;
    for (int i = 0; i < RELEASES; i++) begin
      new_run(CASE_RELEASE);
      release_cells = 79.0 + 6.5 * (real'(i) + schedule_uniform()) / real'(RELEASES);
      wait_disc((84.0 * real'(frame) + release_cells - 4.0) * cell_ns);
      channel_reset <= 1'b1;
      release_channel((84.0 * real'(frame) + release_cells) * cell_ns);
      wait_valid(8, found);
      if (!found) violation($sformatf("17x: no valid tag after the release at cell %0.2f", release_cells));
      first = atip_frame_at(disc_time()) + 4;
      wait_disc(real'(first) * atip_ns);
      bad_frames[first] = 1'b1;
      bad_frames[first + 1] = 1'b1;
      wait_disc(real'(first + 2) * atip_ns + 4.0 * cell_ns);
      if (run_wrong != 0) releases_off++;
      $display("wobble_atip_dropout_tb: release at cell %5.2f of an ATIP frame, 17x, EFM frames %0.0f cycles after the ATIP end: tags %0d checked, %0d off, last off by %0d, realigned %0d",
               release_cells, efm_offset_cycles, run_checked, run_wrong, run_last_difference, run_realigned);
      frame = first + 2;
    end
  endtask

  // Test 2, case B at 17x: EFM syncs broken, relock at a chosen index after an ATIP boundary
  int efm_dropouts_off = 0;

  task automatic test_efm_relock();
    bit found;
    int relock_index [EFM_DROPOUTS] = '{1, 2, 3, 4, 5, 13, 60};
    int broken;
    int frame;
    start_disc(17, 0.5 * efm_cycles(17));
    release_channel(40.0 * cell_ns);
    new_run(CASE_EFM_RELOCK);
    wait_valid(8, found);
    if (!found) fail("17x: no valid tag after the release");
    frame = atip_frame_at(disc_time()) + 2;
    for (int i = 0; i < EFM_DROPOUTS; i++) begin
      new_run(CASE_EFM_RELOCK);
      broken = 20 + int'($floor(11.0 * schedule_uniform()));
      relock_frame = 98 * frame + relock_index[i];
      first_broken = relock_frame - 2 - broken;
      if (first_broken <= last_efm_frame) fail("EFM dropout planned after its first broken sync");
      window_tags = 0;
      inserted_starts = 0;
      efm_plan_active = 1'b1;
      wait_disc(real'(frame + 3) * atip_ns);
      efm_plan_active = 1'b0;
      if (inserted_starts != 3 || window_tags != 98 - relock_index[i])
        fail($sformatf("EFM dropout gave %0d inserted frame starts and %0d before the next ATIP end, wanted 3 and %0d",
                       inserted_starts, window_tags, 98 - relock_index[i]));
      if (run_wrong != 0) efm_dropouts_off++;
      $display("wobble_atip_dropout_tb: EFM dropout of %0d broken syncs, relock at index %0d: %0d tags before the next ATIP end, valid tags %0d checked, %0d off, last off by %0d, %0d other misses, realigned %0d",
               broken, relock_index[i], window_tags, run_checked, run_wrong, run_last_difference, run_violations, run_realigned);
      frame = frame + 4;
    end
  endtask

  // Test 2, case C at 5x: an EFM frame starts shortly after the ATIP frame's end
  int slow_off = 0;

  task automatic test_slow(real efm_offset_cycles);
    bit found;
    int first;
    start_disc(5, efm_offset_cycles);
    new_run(CASE_SLOW);
    release_channel(40.0 * cell_ns);
    wait_valid(8, found);
    if (!found) violation("5x: no valid tag after the release");
    first = atip_frame_at(disc_time()) + 3;
    for (int k = first; k < first + 4; k++) bad_frames[k] = 1'b1;
    wait_disc(real'(first + 4) * atip_ns + 4.0 * cell_ns);
    if (run_wrong != 0) slow_off++;
    $display("wobble_atip_dropout_tb: 5x, EFM frames %0.0f cycles after the ATIP end: tags %0d checked, %0d off, last off by %0d, realigned %0d",
             efm_offset_cycles, run_checked, run_wrong, run_last_difference, run_realigned);
  endtask

  initial begin
    for (int c = 0; c < CASES; c++) begin
      case_wrong[c] = 0;
      case_checked[c] = 0;
      case_violations[c] = 0;
    end
    for (int s = 0; s < SPEEDS; s++) begin
      delay_count[s] = '{0, 0};
      delay_sum[s] = '{0.0, 0.0};
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk_io);
    rst_io_n <= 1'b1;
    repeat (4) @(posedge clk);

    fork
      begin
        test_wobble_dropouts();
        test_releases(0.7 * efm_cycles(17));
        test_releases(0.1 * efm_cycles(17));
        test_efm_relock();
        test_slow(100.0);
        test_slow(200.0);
        test_slow(300.0);
      end
      begin
        repeat (60000000) @(posedge clk);
        fail("watchdog");
      end
    join_any
    disable fork;

    for (int s = 0; s < SPEEDS; s++) begin
      for (int source = 0; source < 2; source++) begin
        if (delay_count[s][source] == 0) begin
          fail($sformatf("no boundary delay measured at %0dx from %s", s == 0 ? 5 : s == 1 ? 16 : 17,
                         source == 0 ? "CRC errors" : "the valid bit"));
        end else begin
          $display("wobble_atip_dropout_tb: boundary delay at %2dx from %s %2d frames, least %6.1f, mean %6.1f, most %6.1f cycles after the ATIP frame's end",
                   s == 0 ? 5 : s == 1 ? 16 : 17, source == 0 ? "CRC errors,  " : "valid rising,", delay_count[s][source],
                   delay_least[s][source], delay_sum[s][source] / real'(delay_count[s][source]), delay_most[s][source]);
        end
      end
    end
    $display("wobble_atip_dropout_tb: tags off: one-sync %0d of %0d, two-sync %0d of %0d, releases %0d of %0d (%0d of %0d releases), EFM relock %0d of %0d (%0d of %0d dropouts), 5x %0d of %0d (%0d of 3 runs)",
             case_wrong[CASE_ONE_SYNC], case_checked[CASE_ONE_SYNC], case_wrong[CASE_TWO_SYNC], case_checked[CASE_TWO_SYNC],
             case_wrong[CASE_RELEASE], case_checked[CASE_RELEASE], releases_off, 2 * RELEASES,
             case_wrong[CASE_EFM_RELOCK], case_checked[CASE_EFM_RELOCK], efm_dropouts_off, EFM_DROPOUTS,
             case_wrong[CASE_SLOW], case_checked[CASE_SLOW], slow_off);
    $display("wobble_atip_dropout_tb: other misses: one-sync %0d, two-sync %0d, releases %0d, EFM relock %0d, 5x %0d",
             case_violations[CASE_ONE_SYNC], case_violations[CASE_TWO_SYNC], case_violations[CASE_RELEASE],
             case_violations[CASE_EFM_RELOCK], case_violations[CASE_SLOW]);
    $display("wobble_atip_dropout_tb: %0d clk cycles", $time / 10);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
