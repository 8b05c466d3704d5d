// Wobble steps beyond the FM deviation: ATIP frame 6 runs at 98/LONG and frame 7 at 98/SHORT of the
// disc speed, as the chip bench's ATIP frames of 103 and 97 EFM frames do. Prints whether lock fell
// and how many CRC errors came in frames 5 to 11, for one start phase of the disc.
`timescale 1ns / 1ps

module wobble_step_tb #(
  parameter int OFFSET = 0,
  parameter int SPEED = 17,
  parameter int LONG = 103,
  parameter int SHORT = 97
);

  localparam real DEVIATION = 0.045;
  localparam logic [23:0] START_TIME = 24'h02_59_70;

  logic        clk = 1'b0;
  logic        clk_io = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_io_n = 1'b0;
  logic        channel_reset = 1'b1;
  logic        wobble = 1'b0;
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
    .speed          (5'(SPEED)),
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

  // BCD time of a frame count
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

  // channel levels of the ATIP frames
  bit levels [$];
  bit last_level = 1'b0;
  int frames_built = 0;

  task automatic build_frame(int number);
    logic [23:0] data;
    logic [37:0] payload;
    logic [7:0]  sync_cells;
    data = time_of(((START_TIME[23:20] * 10 + START_TIME[19:16]) * 60 + START_TIME[15:12] * 10 + START_TIME[11:8]) * 75
                   + START_TIME[7:4] * 10 + START_TIME[3:0] + number);
    payload = {data, ~crc14(data)};
    sync_cells = last_level ? 8'b00010111 : 8'b11101000;
    for (int i = 7; i >= 0; i--) levels.push_back(sync_cells[i]);
    last_level = sync_cells[0];
    for (int i = 37; i >= 0; i--) begin
      last_level = !last_level;
      levels.push_back(last_level);
      if (payload[i]) last_level = !last_level;
      levels.push_back(last_level);
    end
  endtask

  // disc: FM wobble, cells of 3.5 periods, frames 6 and 7 stretched or squeezed
  real wobble_phase = 0.0;
  real cell_elapsed = 0.0;
  int  cell_number = 0;
  bit  cell_level = 1'b0;
  int  atip_frame_now = 0;
  bit  running = 1'b0;

  function automatic real wobble_hz();
    real scale;
    scale = 1.0;
    if (atip_frame_now == 6) scale = 98.0 / LONG;
    if (atip_frame_now == 7) scale = 98.0 / SHORT;
    return 22050.0 * SPEED * scale;
  endfunction

  always @(posedge clk_io) begin
    if (running) begin
      real step;
      real jitter;
      step = 20.0e-9;
      wobble_phase = wobble_phase + wobble_hz() * (1.0 + (cell_level ? DEVIATION : -DEVIATION)) * step;
      if (wobble_phase >= 1.0) wobble_phase = wobble_phase - 1.0;
      jitter = 0.01 * (real'($urandom_range(1000)) / 1000.0 - 0.5);
      wobble <= (wobble_phase + jitter < 0.5) || (wobble_phase + jitter >= 1.0);
      cell_elapsed = cell_elapsed + step;
      if (cell_elapsed >= 3.5 / wobble_hz()) begin
        cell_elapsed = cell_elapsed - 3.5 / wobble_hz();
        cell_number++;
        atip_frame_now = cell_number / 84;
        while (levels.size() <= cell_number) begin
          build_frame(frames_built);
          frames_built++;
        end
        cell_level = levels[cell_number];
      end
    end
  end

  // lock and CRC from frame 5 on
  int lost_in_frame = -1;
  int crc_errors = 0;

  always @(posedge clk) begin
    if (running && atip_frame_now >= 5 && atip_frame_now <= 11) begin
      if (atip_crc_error) crc_errors++;
      if (!atip_locked && lost_in_frame < 0) lost_in_frame = atip_frame_now;
    end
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
    wobble_phase = real'(OFFSET % 16) / 16.0;
    cell_elapsed = real'(OFFSET) * 1.3e-6 / 16.0;
    running = 1'b1;
    wait (atip_frame_now == 5);
    if (!atip_locked) $display("BENCH FAIL: ATIP not locked before the steps");
    wait (atip_frame_now == 11);
    $display("STEP offset %0d lost_in_frame %0d crc_errors %0d", OFFSET, lost_in_frame, crc_errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
