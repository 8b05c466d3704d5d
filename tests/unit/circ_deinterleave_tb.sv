// Unit testbench of the tag latch and of the C1 word's masks for frames that are not whole
`timescale 1ns/1ps

module circ_deinterleave_tb;

  import berneray_pkg::*;
  import circ_schedule_pkg::*;

  // Clocks and resets
  // clk_io rises on every second clk edge and io_strobe is high in the clk cycle before that edge.
  logic clk = 1'b0;
  logic clk_io = 1'b0;
  logic io_strobe;
  logic rst_n = 1'b1;
  logic rst_io_n = 1'b1;
  logic channel_reset = 1'b1;

  always #5 clk = !clk;

  always @(posedge clk) clk_io <= !clk_io;

  assign io_strobe = !clk_io;

  // Position unit, fed by the bench in place of the ATIP framer
  logic        frame_start = 1'b0;
  logic        boundary = 1'b0;
  logic        time_good = 1'b0;
  logic [23:0] frame_time = '0;
  logic        locked = 1'b0;
  logic [12:0] half_period = 13'd142;
  logic [31:0] atip_tag;
  logic [23:0] atip_time;
  logic        realigned;

  atip_position u_position (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_reset (channel_reset),
    .frame_start   (frame_start),
    .boundary      (boundary),
    .time_good     (time_good),
    .frame_time    (frame_time),
    .locked        (locked),
    .efm_locked    (1'b1),
    .half_period   (half_period),
    .atip_tag      (atip_tag),
    .atip_time     (atip_time),
    .realigned     (realigned)
  );

  // Round counter
  logic [ROUND_CYCLE_WIDTH-1:0] round_cycle;

  slot_timer u_slot_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .io_strobe   (io_strobe),
    .round_cycle (round_cycle)
  );

  // Decoder stand-in: a clean word with zero symbols, on the cycles the schedule expects it
  logic              symbol_valid = 1'b0;
  logic [7:0]        symbol_data = '0;
  logic [4:0]        symbol_lane = '0;
  logic              c1_in_valid;
  logic              c1_in_first;
  logic [S-1:0][7:0] c1_in_symbol;
  logic [S-1:0]      c1_in_erasure;
  logic              c2_in_valid;
  logic              c2_in_first;
  logic [S-1:0][7:0] c2_in_symbol;
  logic [S-1:0]      c2_in_flag;
  logic              c1_out_valid;
  logic              c1_out_first;
  logic              c2_out_valid;
  logic              c2_out_first;

  assign c1_out_valid = (round_cycle >= ROUND_CYCLE_WIDTH'(C1_WRITE_START)) && (round_cycle < ROUND_CYCLE_WIDTH'(C1_WRITE_END));
  assign c1_out_first = (round_cycle == ROUND_CYCLE_WIDTH'(C1_WRITE_START));
  assign c2_out_valid = (round_cycle >= ROUND_CYCLE_WIDTH'(C2_WRITE_START)) && (round_cycle < ROUND_CYCLE_WIDTH'(FRAME_ADVANCE));
  assign c2_out_first = (round_cycle == ROUND_CYCLE_WIDTH'(C2_WRITE_START));

  // Deinterleaver of channel 0 and the host bus
  logic [CHANNELS-1:0]      output_valid;
  logic [CHANNELS-1:0]      output_first;
  logic [CHANNELS-1:0][7:0] output_data;
  logic [CHANNELS-1:0][1:0] output_flags;
  logic [CHANNELS-1:0][31:0] output_tag;
  logic [CHANNELS-1:0][7:0] output_status;
  logic                     overrun;
  logic                     c1_unclean;
  logic                     c2_failed;
  logic [15:0]              read_data_a;
  logic [15:0]              read_data_b;

  circ_deinterleave #(
    .CHANNEL (0)
  ) u_deinterleave (
    .clk               (clk),
    .rst_n             (rst_n),
    .channel_reset     (channel_reset),
    .round_cycle       (round_cycle),
    .frame_start       (frame_start),
    .frame_inserted    (1'b0),
    .symbol_valid      (symbol_valid),
    .symbol_data       (symbol_data),
    .symbol_erasure    (1'b0),
    .symbol_lane       (symbol_lane),
    .atip_tag          (atip_tag),
    .c1_in_valid       (c1_in_valid),
    .c1_in_first       (c1_in_first),
    .c1_in_symbol      (c1_in_symbol),
    .c1_in_erasure     (c1_in_erasure),
    .c1_out_valid      (c1_out_valid),
    .c1_out_first      (c1_out_first),
    .c1_out_symbol     ('0),
    .c1_out_flag       (1'b0),
    .c1_result         (RESULT_CLEAN),
    .c2_in_valid       (c2_in_valid),
    .c2_in_first       (c2_in_first),
    .c2_in_symbol      (c2_in_symbol),
    .c2_in_flag        (c2_in_flag),
    .c2_out_valid      (c2_out_valid),
    .c2_out_first      (c2_out_first),
    .c2_out_symbol     ('0),
    .c2_out_flag       ('0),
    .c2_out_c1_flag    ('0),
    .c2_result         (RESULT_CLEAN),
    .output_valid      (output_valid[0]),
    .output_first      (output_first[0]),
    .output_data       (output_data[0]),
    .output_flags      (output_flags[0]),
    .output_tag        (output_tag[0]),
    .output_status     (output_status[0]),
    .overrun           (overrun),
    .c1_unclean        (c1_unclean),
    .c2_failed         (c2_failed),
    .bist_mode         (1'b0),
    .bist_access_a     (1'b0),
    .bist_write_a      (1'b0),
    .bist_address_a    ('0),
    .bist_write_data_a ('0),
    .read_data_a       (read_data_a),
    .bist_access_b     (1'b0),
    .bist_write_b      (1'b0),
    .bist_address_b    ('0),
    .bist_write_data_b ('0),
    .read_data_b       (read_data_b)
  );

  for (genvar channel = 1; channel < CHANNELS; channel++) begin : g_idle
    assign output_valid[channel]  = 1'b0;
    assign output_first[channel]  = 1'b0;
    assign output_data[channel]   = '0;
    assign output_flags[channel]  = '0;
    assign output_tag[channel]    = '0;
    assign output_status[channel] = '0;
  end

  logic [7:0] host_data;
  logic [1:0] host_chan;
  logic       host_strobe;
  logic       host_frame;
  logic [1:0] host_status;

  output_mux u_output_mux (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_io        (clk_io),
    .rst_io_n      (rst_io_n),
    .io_strobe     (io_strobe),
    .round_cycle   (round_cycle),
    .output_valid  (output_valid),
    .output_first  (output_first),
    .output_data   (output_data),
    .output_flags  (output_flags),
    .output_tag    (output_tag),
    .output_status (output_status),
    .host_data     (host_data),
    .host_chan     (host_chan),
    .host_strobe   (host_strobe),
    .host_frame    (host_frame),
    .host_status   (host_status)
  );

  // Errors
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ATIP times as counts of ATIP frames
  function automatic logic [23:0] bcd_time(int frames);
    int minute;
    int second;
    int frame;
    frame  = frames % 75;
    second = (frames / 75) % 60;
    minute = (frames / 4500) % 100;
    return {4'(minute / 10), 4'(minute % 10), 4'(second / 10), 4'(second % 10), 4'(frame / 10), 4'(frame % 10)};
  endfunction

  function automatic int frames_of(int minute, int second, int frame);
    return (minute * 60 + second) * 75 + frame;
  endfunction

  // Position tag by the rules of the specification (section Position tag)
  int model_index = 0;
  int model_time = 0;
  int model_register = 0;
  bit model_seen = 1'b0;
  int model_realigns = 0;
  logic [31:0] expected_tags [$];

  function automatic void model_frame_start(bit locked_now);
    expected_tags.push_back({bcd_time(model_time), locked_now && model_seen, 7'(model_index)});
    model_register = model_time;
    if (model_index == 97) begin
      model_index = 0;
      model_time++;
    end else begin
      model_index++;
    end
  endfunction

  function automatic void model_boundary(bit locked_now, bit time_frame, int time_value, bit started_late);
    bit near;
    bit valid;
    int index_before;
    index_before = model_index;
    near = (model_index <= 2) || (model_index >= 96);
    valid = locked_now && model_seen;
    if (!(near && valid)) begin
      model_index = started_late ? 1 : 0;
      if (valid) model_realigns++;
    end
    if (time_frame) begin
      model_time = (model_index < 49) ? time_value + 1 : time_value;
      model_seen = 1'b1;
    end else if (model_index != index_before && index_before >= 49) begin
      model_time++;
    end
  endfunction

  // Schedule of the inputs, in absolute cycles counted with the round
  longint rounds = 0;
  int     last_round_cycle = 0;
  longint now = 0;
  bit     running = 1'b0;
  longint start_at = -1;
  longint last_frame_start = -1000000;
  longint symbols_from = -1;
  longint boundary_at = -1;
  bit     boundary_time_frame = 1'b0;
  int     boundary_time_value = 0;
  longint lock_at = -1;
  bit     lock_value = 1'b0;
  int     frames_started = 0;
  int     realign_pulses = 0;
  bit     next_out_of_order = 1'b0;
  bit     sending_out_of_order = 1'b0;

  // Frames sent, for the C1 word check
  typedef struct {
    int     number;
    bit     whole;
    longint last_symbol_at;
  } sent_frame_t;

  sent_frame_t sent_frames [$];

  // Window bins: case kind by offset from the frame start, and updates by offset in the output slot
  localparam int KINDS = 9;
  localparam int REACH = 3;
  localparam int SLOT_WINDOW = 14;
  localparam int OUTPUT_SLOT = SLOT_CYCLES;
  int near_start_hits [KINDS][2 * REACH + 1];
  string kind_name [KINDS] = '{"realign at 10, time frame", "realign at 10, no time frame", "realign at 55, time frame",
                               "realign at 55, no time frame", "wrap, time frame", "index 1, time frame",
                               "wrap, no time frame", "lock lost", "first time frame after lock"};
  int slot_boundary_hits [SLOT_WINDOW];
  int slot_wrap_hits [SLOT_WINDOW];
  int kind_now = -1;

  always @(negedge clk) begin
    if (round_cycle < ROUND_CYCLE_WIDTH'(last_round_cycle)) rounds++;
    last_round_cycle = int'(round_cycle);
    now = rounds * ROUND_CYCLES + longint'(round_cycle);
    if (running) begin
      int slot_offset;
      slot_offset = int'(round_cycle) - OUTPUT_SLOT;

      // CH_ATIP_TIME after each frame start
      if (now == start_at + 1 && atip_time !== bcd_time(model_register))
        fail($sformatf("CH_ATIP_TIME %06h, rules give %06h", atip_time, bcd_time(model_register)));

      // inputs of this cycle
      frame_start = (now == start_at);
      if (frame_start) begin
        symbols_from = now + 4;
        sending_out_of_order = next_out_of_order;
        next_out_of_order = 1'b0;
      end
      symbol_valid = 1'b0;
      if (symbols_from >= 0 && now >= symbols_from && (now - symbols_from) % 16 == 0 && (now - symbols_from) / 16 < 32) begin
        symbol_valid = 1'b1;
        symbol_lane = 5'((now - symbols_from) / 16);
        if (sending_out_of_order && symbol_lane == 5'd6) symbol_lane = 5'd7;
        else if (sending_out_of_order && symbol_lane == 5'd7) symbol_lane = 5'd6;
        symbol_data = 8'(frames_started * 7 + int'(symbol_lane));
      end
      boundary = (now == boundary_at);
      if (boundary) begin
        time_good = boundary_time_frame;
        frame_time = boundary_time_frame ? bcd_time(boundary_time_value) : 24'h00_10_5a;  // failed check: any bits
      end
      if (now == lock_at) locked = lock_value;

      // bins
      if (kind_now >= 0 && start_at >= 0) begin
        if (boundary && (now - start_at) >= -REACH && (now - start_at) <= REACH)
          near_start_hits[kind_now][int'(now - start_at) + REACH]++;
        if (now == lock_at && (lock_at - start_at) >= -REACH && (lock_at - start_at) <= REACH)
          near_start_hits[kind_now][int'(lock_at - start_at) + REACH]++;
      end
      if (slot_offset >= 0 && slot_offset < SLOT_WINDOW) begin
        if (boundary) slot_boundary_hits[slot_offset]++;
        if (frame_start && model_index == 97) slot_wrap_hits[slot_offset]++;
      end

      // the rules, a frame start before a boundary of the same cycle
      if (!locked) model_seen = 1'b0;
      if (frame_start) begin
        model_frame_start(locked);
        last_frame_start = now;
        frames_started++;
        sent_frames.push_back('{frames_started, !sending_out_of_order, now + 4 + 31 * 16});
      end
      if (boundary) model_boundary(locked, boundary_time_frame, boundary_time_value, (now - last_frame_start) <= half_period);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running && realigned) realign_pulses++;
  end

  // Host bus: each header against the tag of its frame
  int host_bytes = 0;
  logic [7:0] header [5];
  int headers = 0;

  always @(negedge clk_io) begin
    if (running) begin
      if (host_strobe) begin
        if (host_frame) host_bytes = 0;
        else if (host_bytes == 0) fail("host byte outside a frame");
        if (host_bytes < 5) header[host_bytes] = host_data;
        if (host_chan !== 2'd0) fail($sformatf("host_chan %0d", host_chan));
        host_bytes++;
        if (host_bytes == 5) begin
          logic [31:0] seen;
          seen = {header[0], header[1], header[2], header[3]};
          headers++;
          if (expected_tags.size() == 0) begin
            fail($sformatf("header %08h with no frame started for it", seen));
          end else begin
            logic [31:0] wanted;
            wanted = expected_tags.pop_front();
            if (seen !== wanted)
              fail($sformatf("header %0d: tag %06h valid %0b index %0d, rules give %06h valid %0b index %0d",
                             headers, seen[31:8], seen[7], seen[6:0], wanted[31:8], wanted[7], wanted[6:0]));
          end
        end
      end else if (host_bytes > 0 && host_bytes < 5) begin
        fail($sformatf("header stopped after %0d bytes", host_bytes));
        host_bytes = 0;
      end
    end
  end

  // C1 words against the masks of the fill rule
  // With no erasures sent, a lane carries its frame's symbol unless that frame is not whole (even
  // lanes) or the frame before is not whole or was never received (odd lanes).
  sent_frame_t decoded;
  sent_frame_t previous;
  bit          previous_received = 1'b0;
  int          c1_words = 0;
  int          c1_beats = 0;
  int          window_hits [2] = '{0, 0};
  int          previous_window_hits [2] = '{0, 0};

  always @(negedge clk) begin
    if (running && c1_in_valid) begin
      if (c1_in_first) begin
        if (c1_words > 0) begin
          previous = decoded;
          previous_received = 1'b1;
          if (c1_beats != C1_IN_BEATS) fail($sformatf("C1 word of frame %0d had %0d beats", decoded.number, c1_beats));
        end
        if (sent_frames.size() == 0) begin
          fail("C1 word with no frame sent for it");
          decoded = '{0, 1'b0, 0};
        end else begin
          decoded = sent_frames.pop_front();
        end
        c1_words++;
        c1_beats = 0;

        // the next frame completed after the decision and before the first read
        if (sent_frames.size() != 0 && sent_frames[0].whole != decoded.whole &&
            sent_frames[0].last_symbol_at >= now - longint'(round_cycle) &&
            sent_frames[0].last_symbol_at < now - longint'(round_cycle) + C1_READ_START)
          window_hits[decoded.whole]++;

        // the same, with the frame before of the other kind than the decided frame
        if (sent_frames.size() != 0 && previous_received && previous.whole != decoded.whole &&
            sent_frames[0].last_symbol_at >= now - longint'(round_cycle) &&
            sent_frames[0].last_symbol_at < now - longint'(round_cycle) + C1_READ_START)
          previous_window_hits[previous.whole]++;
      end

      for (int i = 0; i < S; i++) begin
        int         lane;
        int         number;
        bit         usable;
        logic [7:0] wanted_symbol;
        lane = c1_beats * S + i;
        number = (lane % 2 == 0) ? decoded.number : previous.number;
        usable = (lane % 2 == 0) ? decoded.whole : (previous_received && previous.whole);
        wanted_symbol = usable ? 8'(number * 7 + lane) : 8'h00;
        if (c1_in_symbol[i] !== wanted_symbol || c1_in_erasure[i] !== !usable)
          fail($sformatf("C1 word of frame %0d, lane %0d: symbol %02h erasure %0b, the frame masks give %02h erasure %0b",
                         decoded.number, lane, c1_in_symbol[i], c1_in_erasure[i], wanted_symbol, !usable));
      end
      c1_beats++;
    end
  end

  // Frame starts in the output slot of the frame before, one a round, with an optional update near it
  task automatic frame(int slot_offset, int kind = -1, int update_offset = 0, bit is_boundary = 1'b0,
                       bit time_frame = 1'b0, int time_value = 0, bit is_lock = 1'b0, bit lock_to = 1'b0);
    longint start;
    start = (rounds + 1) * ROUND_CYCLES + OUTPUT_SLOT + slot_offset;
    kind_now = kind;
    start_at = start;
    if (is_boundary) begin
      boundary_at = start + update_offset;
      boundary_time_frame = time_frame;
      boundary_time_value = time_value;
    end
    if (is_lock) begin
      lock_at = start + update_offset;
      lock_value = lock_to;
    end
    while (now <= start + REACH) @(negedge clk);
  endtask

  // Frame start at a given cycle, optionally with lanes 6 and 7 swapped so that it is not whole
  task automatic frame_at(longint start, bit out_of_order);
    kind_now = -1;
    start_at = start;
    next_out_of_order = out_of_order;
    while (now <= start + REACH) @(negedge clk);
  endtask

  // Two frames 610 cycles apart. The first is decided at a round start and the second one's last
  // symbol comes 10 cycles later, so the first frame's C1 word is read while the newest frame is
  // the second. The next frame starts after that decision, so no slot finds two frames.
  task automatic frame_pair(bit first_whole, bit second_whole);
    longint decide_at;
    decide_at = (rounds + 3) * ROUND_CYCLES;
    frame_at(decide_at - 1100, !first_whole);
    frame_at(decide_at - 490, !second_whole);
    while (now <= decide_at + REACH) @(negedge clk);
  endtask

  // Plain frames until the frame about to start would latch the given index
  task automatic frames_to_index(int index);
    while (model_index != index) frame(frames_started % SLOT_WINDOW);
  endtask

  // Frame start in the output slot for each case, so that the wraps of cases 4 and 6 and the
  // boundaries of all cases together reach every cycle of the header copy and its five bytes
  function automatic int slot_for(int kind, int update_offset);
    if (kind == 4) return update_offset + REACH;
    if (kind == 6) return update_offset + REACH + 7;
    return (kind % 2 == 0) ? REACH : REACH + 7;
  endfunction

  // A time whose next frame changes every byte, so that a torn tag cannot pass
  function automatic int carry_time(int step);
    return frames_of(10 + 10 * (step % 8), 59, 74);
  endfunction

  initial begin
    int step;
    for (int k = 0; k < KINDS; k++)
      for (int d = 0; d <= 2 * REACH; d++) near_start_hits[k][d] = 0;
    for (int o = 0; o < SLOT_WINDOW; o++) begin
      slot_boundary_hits[o] = 0;
      slot_wrap_hits[o] = 0;
    end

    #1;
    rst_n = 1'b0;
    rst_io_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk_io);
    rst_io_n = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    channel_reset = 1'b0;
    running = 1'b1;

    // lock and a first time frame well away from any frame start
    frame(0);
    lock_at = now + 100;
    lock_value = 1'b1;
    frame(1, -1, 300, 1'b1, 1'b1, frames_of(2, 0, 0));
    frames_to_index(5);

    step = 0;
    for (int d = -REACH; d <= REACH; d++) begin
      // realignment early in the ATIP frame, with and without a time frame
      frames_to_index(10);
      frame(slot_for(0, d), 0, d, 1'b1, 1'b1, carry_time(step++));
      frames_to_index(10);
      frame(slot_for(1, d), 1, d, 1'b1, 1'b0);

      // realignment after the half, where a missing time frame forces the wrap
      frames_to_index(55);
      frame(slot_for(2, d), 2, d, 1'b1, 1'b1, carry_time(step++));
      frames_to_index(55);
      frame(slot_for(3, d), 3, d, 1'b1, 1'b0);

      // a time frame at the wrap, then at index 1
      frames_to_index(97);
      frame(slot_for(4, d), 4, d, 1'b1, 1'b1, carry_time(step++));
      frames_to_index(1);
      frame(slot_for(5, d), 5, d, 1'b1, 1'b1, carry_time(step++));

      // a failed check at the wrap
      frames_to_index(97);
      frame(slot_for(6, d), 6, d, 1'b1, 1'b0);

      // lock lost next to a frame start, regained, and its first time frame next to another
      frames_to_index(20);
      frame(slot_for(7, d), 7, d, 1'b0, 1'b0, 0, 1'b1, 1'b0);
      frame(0);
      lock_at = now + 500;
      lock_value = 1'b1;
      frame(1);
      frame(slot_for(8, d), 8, d, 1'b1, 1'b1, carry_time(step++));
      frame(2);
    end

    // a whole frame with a newer one that is not, and the reverse
    frame_pair(1'b1, 1'b0);
    frame_pair(1'b0, 1'b1);

    // the same, where the decided frame and the frame before differ
    frame_pair(1'b0, 1'b0);
    frame_pair(1'b1, 1'b1);
    frame(3);

    // drain: the last frames leave in the next rounds
    kind_now = -1;
    repeat (3 * ROUND_CYCLES) @(negedge clk);
    running = 1'b0;

    // every bin of both windows reached
    for (int k = 0; k < KINDS; k++)
      for (int d = 0; d <= 2 * REACH; d++)
        if (near_start_hits[k][d] == 0) fail($sformatf("%s: no update %0d cycles from a frame start", kind_name[k], d - REACH));
    for (int o = 0; o < SLOT_WINDOW; o++) begin
      if (slot_boundary_hits[o] == 0) fail($sformatf("no ATIP boundary at output slot offset %0d", o));
      if (slot_wrap_hits[o] == 0) fail($sformatf("no index wrap at output slot offset %0d", o));
    end
    if (expected_tags.size() != 0) fail($sformatf("%0d frames never reached the host bus", expected_tags.size()));
    if (realign_pulses != model_realigns) fail($sformatf("%0d realigned pulses, the rules give %0d", realign_pulses, model_realigns));
    if (sent_frames.size() != 0) fail($sformatf("%0d frames never reached the C1 decoder", sent_frames.size()));
    if (window_hits[1] == 0) fail("no frame that is not whole completed before the C1 read of a whole one");
    if (window_hits[0] == 0) fail("no whole frame completed before the C1 read of one that is not whole");
    if (previous_window_hits[1] == 0)
      fail("no frame completed before the C1 read of one that is not whole and follows a whole one");
    if (previous_window_hits[0] == 0)
      fail("no frame completed before the C1 read of a whole one that follows one that is not whole");

    $display("circ_deinterleave_tb: %0d frames, %0d headers, %0d realignments, %0d C1 words", frames_started, headers,
             model_realigns, c1_words);
    $display("C1 words read after a newer frame of the other kind completed: %0d whole, %0d not whole",
             window_hits[1], window_hits[0]);
    $display("the same, with the frame before of the other kind: %0d after a whole one, %0d after one that is not whole",
             previous_window_hits[1], previous_window_hits[0]);
    for (int k = 0; k < KINDS; k++)
      $display("%s, updates at -3..3 cycles from a frame start: %0d %0d %0d %0d %0d %0d %0d", kind_name[k],
               near_start_hits[k][0], near_start_hits[k][1], near_start_hits[k][2], near_start_hits[k][3],
               near_start_hits[k][4], near_start_hits[k][5], near_start_hits[k][6]);
    $write("boundaries at output slot offsets 0..13:");
    for (int o = 0; o < SLOT_WINDOW; o++) $write(" %0d", slot_boundary_hits[o]);
    $write("\nwraps at output slot offsets 0..13:");
    for (int o = 0; o < SLOT_WINDOW; o++) $write(" %0d", slot_wrap_hits[o]);
    $write("\n");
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
    #(40.0e6);
    fail("watchdog");
    $error("UNIT FAIL watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
