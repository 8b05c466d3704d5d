// Unit testbench of spi_regs with clock_reset, SPI at 20 MHz
`timescale 1ns/1ps

module spi_regs_tb;

  import berneray_pkg::*;

  localparam real SCLK_HALF = 25.0;
  localparam real CS_HIGH_MIN = 60.0;
  localparam real RESET_LEAD = 100.0;
  localparam real RESET_LOW_MIN = 40.0;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             spi_sclk = 1'b0;
  logic             spi_cs_n = 1'b1;
  logic             spi_mosi = 1'b0;
  logic             spi_miso;
  logic             irq;
  logic             clk_io;
  logic             clk_io_out;
  logic             spi_clk;
  logic             rst_core_n;
  logic             rst_io_n;
  logic             rst_spi_n;
  logic             io_strobe;
  logic [3:0]       channel_reset;
  logic [3:0]       channel_soft_reset;
  logic [3:0][4:0]  channel_speed;
  logic [3:0]       efm_locked = '0;
  logic [3:0]       efm_sync_lost = '0;
  logic [3:0][7:0]  subcode = '0;
  logic [3:0]       atip_locked = '0;
  logic [3:0]       atip_crc_error = '0;
  logic [3:0]       atip_realigned = '0;
  logic [3:0][23:0] atip_time = '0;
  logic [3:0]       overrun = '0;
  logic [3:0]       c1_unclean = '0;
  logic [3:0]       c2_failed = '0;
  logic             mbist_start;
  logic             mbist_busy = 1'b0;
  logic             mbist_done = 1'b0;
  logic             mbist_fail = 1'b0;
  logic             mbist_refused = 1'b0;
  logic [7:0]       mbist_fail_map = '0;
  logic             atip_custom;
  logic [13:0]      atip_generator;
  logic [13:0]      atip_check_mask;
  logic [7:0]       atip_sync;

  int errors = 0;
  int checks = 0;

  clock_reset u_clock_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .channel_reset      (channel_reset),
    .mbist_hold         (1'b0),
    .clk_io             (clk_io),
    .clk_io_out         (clk_io_out),
    .spi_clk            (spi_clk),
    .rst_core_n         (rst_core_n),
    .rst_io_n           (rst_io_n),
    .rst_spi_n          (rst_spi_n),
    .io_strobe          (io_strobe),
    .channel_soft_reset (channel_soft_reset)
  );

  spi_regs dut (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .clk_io             (clk_io),
    .rst_io_n           (rst_io_n),
    .spi_clk            (spi_clk),
    .rst_spi_n          (rst_spi_n),
    .rst_hold_n         (rst_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq                (irq),
    .channel_reset      (channel_reset),
    .channel_soft_reset (channel_soft_reset),
    .channel_speed      (channel_speed),
    .efm_locked         (efm_locked),
    .efm_sync_lost      (efm_sync_lost),
    .subcode            (subcode),
    .atip_locked        (atip_locked),
    .atip_crc_error     (atip_crc_error),
    .atip_realigned     (atip_realigned),
    .atip_time          (atip_time),
    .overrun            (overrun),
    .c1_unclean         (c1_unclean),
    .c2_failed          (c2_failed),
    .atip_custom        (atip_custom),
    .atip_generator     (atip_generator),
    .atip_check_mask    (atip_check_mask),
    .atip_sync          (atip_sync),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_refused      (mbist_refused),
    .mbist_fail_map     (mbist_fail_map)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  task automatic expect_byte(input logic [7:0] seen, input logic [7:0] expected, input string what);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%02h, expected 0x%02h", what, seen, expected));
    end
  endtask

  // Core clock with a random phase
  initial begin
    #(real'($urandom_range(0, 9999)) / 1000.0);
    forever #5 clk = ~clk;
  end

  // Random wait of up to one clk period, so transfers start at random clk phases
  task automatic random_phase();
    #(real'($urandom_range(0, 9999)) / 1000.0);
  endtask

  // Write completion time, in clk cycles after the 16th rising edge
  realtime last_write_edge;
  int      write_latency_max = 0;

  // Mode 0 transfer: MOSI changes on falling edges, MISO is sampled on rising edges. spi_cs_n
  // rises lag ns after the last rising edge, with SCLK falling at the same moment.
  task automatic transfer(input logic [7:0] out_bytes[3], input int byte_count, input real lag,
                          output logic [7:0] in_bytes[3]);
    spi_cs_n = 1'b0;
    for (int b = 0; b < byte_count; b++) begin
      for (int i = 7; i >= 0; i--) begin
        spi_mosi = out_bytes[b][i];
        #(SCLK_HALF);
        in_bytes[b][i] = spi_miso;
        spi_sclk = 1'b1;
        if (b == 1 && i == 0) begin
          last_write_edge = $realtime;
        end
        if (b == byte_count - 1 && i == 0) begin
          #(lag);
        end else begin
          #(SCLK_HALF);
        end
        spi_sclk = 1'b0;
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] data, input real lag = SCLK_HALF);
    logic [7:0] out_bytes[3];
    logic [7:0] in_bytes[3];
    out_bytes[0] = {1'b0, address};
    out_bytes[1] = data;
    out_bytes[2] = 8'h00;
    transfer(out_bytes, 2, lag, in_bytes);
    #(CS_HIGH_MIN);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    logic [7:0] out_bytes[3];
    logic [7:0] in_bytes[3];
    out_bytes[0] = {1'b1, address};
    out_bytes[1] = 8'hA5;
    out_bytes[2] = 8'h5A;
    transfer(out_bytes, 3, SCLK_HALF, in_bytes);
    checks++;
    if (in_bytes[0] !== 8'h00 || in_bytes[1] !== 8'h00) begin
      fail($sformatf("MISO not 0 during command and dummy: %02h %02h", in_bytes[0], in_bytes[1]));
    end
    data = in_bytes[2];
    #(CS_HIGH_MIN);
  endtask

  task automatic check_read(input logic [6:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    spi_read(address, data);
    expect_byte(data, expected, $sformatf("%s at 0x%02h", what, address));
  endtask

  task automatic reset_pulse();
    #2;
    rst_n = 1'b0;
    #(RESET_LOW_MIN);
    rst_n = 1'b1;
  endtask

  task automatic chip_reset(input real low_time);
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
    #(RESET_LEAD);
  endtask

  task automatic pulse(ref logic [3:0] signal_bits, input int channel, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #1;
      signal_bits[channel] = 1'b1;
      @(posedge clk);
      #1;
      signal_bits[channel] = 1'b0;
    end
  endtask

  // Set while write requests are forced on the clk side of the crossing, with no SPI transfer
  bit forcing = 1'b0;

  // Write latency measured at the CHANNEL_RESET port
  always @(channel_reset) begin
    int cycles;
    if (rst_core_n === 1'b1 && last_write_edge > 0 && !forcing) begin
      cycles = int'(($realtime - last_write_edge) / 10.0) + 1;
      if (cycles > write_latency_max) begin
        write_latency_max = cycles;
      end
      if (cycles > 8) begin
        fail($sformatf("write took effect %0d clk cycles after the 16th edge", cycles));
      end
    end
  end

  // Read data stays put while it is shifted out
  logic [7:0] read_data_held;

  always @(negedge spi_clk) begin
    if (rst_spi_n && dut.u_spi_slave.command_read) begin
      if (dut.u_spi_slave.bit_count == 5'd16) begin
        read_data_held = dut.read_data;
      end else if (dut.u_spi_slave.bit_count > 5'd16 && dut.u_spi_slave.bit_count <= 5'd23) begin
        if (dut.read_data !== read_data_held) begin
          fail("read data changed while it was shifted out");
        end
      end
    end
  end

  // Holding registers settled for more than a clk cycle when the request is taken
  realtime holding_change_time = 0;

  always @(dut.write_address or dut.write_data) begin
    holding_change_time = $realtime;
  end

  always @(posedge clk) begin
    if (rst_core_n && dut.write_strobe && !forcing && ($realtime - holding_change_time < 15.0)) begin
      fail("write holding registers changed less than 15 ns before the write");
    end
  end

  // Read sample edge. While a sample test runs, the channel's subcode input counts clk rising
  // edges, and the count at the 8th rising SCLK edge of the read is kept.
  logic       sample_counting = 1'b0;
  int         sample_channel = 0;
  int         sample_edges = 0;
  logic [7:0] sample_count_at_edge;

  always @(posedge clk) begin
    if (sample_counting) begin
      subcode[sample_channel] <= subcode[sample_channel] + 8'd1;
    end
  end

  always @(negedge spi_cs_n) begin
    sample_edges = 0;
  end

  always @(posedge spi_sclk) begin
    sample_edges++;
    if (sample_edges == 8) begin
      sample_count_at_edge = subcode[sample_channel];
    end
  end

  // mbist start pulses
  int start_pulses = 0;

  always @(posedge clk) begin
    if (mbist_start === 1'b1) begin
      start_pulses++;
    end
  end

  // Register model
  logic [3:0]      model_channel_reset;
  logic [4:0]      model_irq_enable;
  logic [3:0][4:0] model_speed;

  task automatic model_reset();
    model_channel_reset = 4'hF;
    model_irq_enable = 5'h00;
    for (int n = 0; n < 4; n++) begin
      model_speed[n] = 5'd16;
    end
  endtask

  task automatic check_model(input string what);
    check_read(ADDRESS_CHANNEL_RESET, {4'h0, model_channel_reset}, what);
    check_read(ADDRESS_IRQ_ENABLE, {3'h0, model_irq_enable}, what);
    for (int n = 0; n < 4; n++) begin
      check_read(7'(8'h10 + 8'h10 * n), {3'h0, model_speed[n]}, what);
    end
  endtask

  task automatic random_write(input real lag);
    int         kind;
    int         n;
    logic [7:0] data;
    kind = $urandom_range(0, 2);
    n = $urandom_range(0, 3);
    data = 8'($urandom);
    random_phase();
    case (kind)
      0: begin
        spi_write(ADDRESS_CHANNEL_RESET, data, lag);
        model_channel_reset = data[3:0];
      end
      1: begin
        spi_write(ADDRESS_IRQ_ENABLE, data, lag);
        model_irq_enable = data[4:0];
      end
      default: begin
        if ($urandom_range(0, 3) != 0) begin
          data = 8'($urandom_range(1, 17));
        end
        spi_write(7'(8'h10 + 8'h10 * n), data, lag);
        if (data >= 8'd1 && data <= 8'd17) begin
          model_speed[n] = data[4:0];
        end
      end
    endcase
  endtask

  // ATIP registers 0x07 to 0x0C as they read, and the bits of each that a write sets
  localparam logic [7:0] ATIP_BITS [6] = '{8'h01, 8'hFF, 8'h3F, 8'hFF, 8'h3F, 8'hFF};

  logic [7:0] model_atip [6];

  task automatic model_atip_reset();
    model_atip = '{8'h00, 8'h95, 8'h14, 8'hFF, 8'h3F, 8'hE8};
  endtask

  // One write as the register file takes it: 0x07 to 0x0C only while every channel is held
  task automatic model_atip_write(input logic [6:0] address, input logic [7:0] data);
    if (address == ADDRESS_CHANNEL_RESET) begin
      model_channel_reset = data[3:0];
    end else if (address >= ADDRESS_ATIP_CONTROL && address <= ADDRESS_ATIP_SYNC && model_channel_reset == 4'hF) begin
      model_atip[address - ADDRESS_ATIP_CONTROL] = data & ATIP_BITS[address - ADDRESS_ATIP_CONTROL];
    end
  endtask

  function automatic logic [7:0] atip_port_byte(input int r);
    case (r)
      0: return {7'b0000000, atip_custom};
      1: return atip_generator[7:0];
      2: return {2'b00, atip_generator[13:8]};
      3: return atip_check_mask[7:0];
      4: return {2'b00, atip_check_mask[13:8]};
      default: return atip_sync;
    endcase
  endfunction

  task automatic check_atip_ports(input string what);
    for (int r = 0; r < 6; r++) begin
      checks++;
      if (atip_port_byte(r) !== model_atip[r]) begin
        fail($sformatf("%s: register 0x%02h drives 0x%02h at the ports, expected 0x%02h", what,
                       ADDRESS_ATIP_CONTROL + 7'(r), atip_port_byte(r), model_atip[r]));
      end
    end
    checks++;
    if (channel_reset !== model_channel_reset) begin
      fail($sformatf("%s: CHANNEL_RESET 0x%01h, expected 0x%01h", what, channel_reset, model_channel_reset));
    end
  endtask

  task automatic check_atip_reads(input string what);
    for (int r = 0; r < 6; r++) begin
      check_read(ADDRESS_ATIP_CONTROL + 7'(r), model_atip[r], what);
    end
    check_read(ADDRESS_REVISION, 8'h02, what);
    check_atip_ports(what);
  endtask

  task automatic atip_spi_write(input logic [6:0] address, input logic [7:0] data);
    random_phase();
    spi_write(address, data);
    model_atip_write(address, data);
  endtask

  // Write requests forced on the SPI side of the crossing, taken by clk in consecutive cycles, which
  // SPI transfers are far too slow to give. Each write's holding registers change in the cycle before
  // it is taken, so the holding and latency checks are off meanwhile. After every clk edge the ports
  // must equal the model with exactly the writes taken so far. An odd number of requests gets a
  // write to ID behind it, so the toggle ends where the SPI side left it.
  logic       forced_toggle;
  logic [6:0] forced_address;
  logic [7:0] forced_data;

  task automatic forced_writes(input logic [6:0] address [$], input logic [7:0] data [$], input string what);
    int   flipped;
    int   taken;
    int   last_edge;
    int   edge_count;
    if (address.size() % 2 == 1) begin
      address.push_back(ADDRESS_ID);
      data.push_back(8'h00);
    end
    forcing = 1'b1;
    forced_toggle = dut.write_toggle;
    forced_address = address[0];
    forced_data = data[0];
    force dut.write_toggle = forced_toggle;
    force dut.write_address = forced_address;
    force dut.write_data = forced_data;
    @(posedge clk);
    #1;
    flipped = 0;
    taken = 0;
    last_edge = -1;
    edge_count = 0;
    while (taken < address.size() && edge_count < 20) begin
      logic strobe;
      if (flipped < address.size()) begin
        forced_toggle = ~forced_toggle;
        flipped++;
      end
      strobe = dut.write_strobe;
      @(posedge clk);
      #1;
      edge_count++;
      if (strobe === 1'b1) begin
        checks++;
        if (last_edge >= 0 && edge_count != last_edge + 1) begin
          fail($sformatf("%s: forced writes taken %0d cycles apart, not in consecutive cycles", what, edge_count - last_edge));
        end
        last_edge = edge_count;
        model_atip_write(address[taken], data[taken]);
        taken++;
        if (taken < address.size()) begin
          forced_address = address[taken];
          forced_data = data[taken];
        end
      end
      check_atip_ports($sformatf("%s, clk edge %0d, %0d writes taken", what, edge_count, taken));
    end
    checks++;
    if (taken != address.size()) fail($sformatf("%s: only %0d of %0d forced writes taken", what, taken, address.size()));
    release dut.write_toggle;
    release dut.write_address;
    release dut.write_data;
    repeat (4) @(posedge clk);
    #1;
    check_atip_ports($sformatf("%s, after the forced writes", what));
    forcing = 1'b0;
  endtask

  initial begin
    logic [7:0] data;
    logic [7:0] pattern[2];
    int         reset_edge;

    model_reset();
    #(RESET_LOW_MIN + 13.0);
    rst_n = 1'b1;
    #(RESET_LEAD);

    // First transfer after rst_n, read then write, at the shortest lead
    for (int i = 0; i < 20; i++) begin
      chip_reset(RESET_LOW_MIN + real'($urandom_range(0, 9999)) / 1000.0);
      model_reset();
      if (i % 2 == 0) begin
        check_read(ADDRESS_ID, CHIP_ID, "first read after rst_n");
        check_read(ADDRESS_CHANNEL_RESET, 8'h0F, "second read after rst_n");
      end else begin
        spi_write(ADDRESS_IRQ_ENABLE, 8'h15);
        model_irq_enable = 5'h15;
        check_model("first write after rst_n");
      end
    end

    // Back-to-back writes at the shortest spi_cs_n timing, read back
    for (int i = 0; i < 120; i++) begin
      random_write(1.0 + real'($urandom_range(0, 24000)) / 1000.0);
      if (i % 8 == 7) begin
        check_model("back-to-back writes");
      end
    end
    check_model("back-to-back writes");
    $display("longest write latency %0d clk cycles", write_latency_max);

    // Read-only and unused addresses
    spi_write(ADDRESS_ID, 8'h00);
    check_read(ADDRESS_ID, CHIP_ID, "ID after a write");
    check_read(7'h07, 8'h00, "unused");
    check_read(7'h1B, 8'h00, "unused channel offset");
    check_read(7'h50, 8'h00, "unused page");
    check_read(7'h7F, 8'h00, "unused page");
    check_read(ADDRESS_MBIST_CONTROL, 8'h00, "write-only MBIST_CONTROL");

    // Reset in mid-transfer with SCLK running: nothing of the transfer may take effect. The
    // pattern repeats a write of 0x05 to CHANNEL_RESET, so a slave that started over after the
    // reset would complete one at the next byte boundary.
    pattern[0] = {1'b0, ADDRESS_CHANNEL_RESET};
    pattern[1] = 8'h05;
    for (int trial = 0; trial < 12; trial++) begin
      reset_edge = (trial < 6) ? 16 * (trial % 3) : $urandom_range(1, 40);
      random_phase();
      spi_cs_n = 1'b0;
      if (reset_edge == 0) begin
        fork
          reset_pulse();
        join_none
      end
      for (int e = 0; e < 48; e++) begin
        spi_mosi = pattern[(e / 8) % 2][7 - e % 8];
        #(SCLK_HALF);
        spi_sclk = 1'b1;
        if ((e + 1) % 16 == 0) begin
          last_write_edge = $realtime;
        end
        if (e + 1 == reset_edge) begin
          fork
            reset_pulse();
          join_none
        end
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      spi_cs_n = 1'b1;
      #(CS_HIGH_MIN);
      checks++;
      if (channel_reset !== 4'hF) begin
        fail($sformatf("transfer completed across a reset after edge %0d", reset_edge));
      end
      model_reset();
      check_model("after a reset in mid-transfer");
    end

    // Wide registers read through their shadows
    atip_time[2] = 24'h12_34_56;
    check_read(7'h32, 8'h12, "ATIP minute");
    atip_time[2] = 24'h99_88_77;
    check_read(7'h33, 8'h34, "ATIP second from the shadow");
    check_read(7'h34, 8'h56, "ATIP frame from the shadow");
    check_read(7'h32, 8'h99, "ATIP minute again");
    check_read(7'h34, 8'h77, "ATIP frame, new copy");
    subcode[3] = 8'hC3;
    check_read(7'h45, 8'hC3, "subcode");

    // The register is read at the third rising clk edge after the 8th rising SCLK edge, so the
    // value read is the count after the second edge. The 8th edge comes 375 ns after spi_cs_n
    // falls; it is put at each offset from 0.5 to 9.5 ns after a clk edge.
    for (int n = 0; n < 4; n++) begin
      for (int offset = 0; offset < 10; offset++) begin
        logic [7:0] expected;
        sample_channel = n;
        sample_counting = 1'b1;
        @(posedge clk);
        #(real'(offset) + 0.5 + 5.0);
        spi_read(7'(8'h15 + 8'h10 * n), data);
        sample_counting = 1'b0;
        expected = sample_count_at_edge + 8'd2;
        expect_byte(data, expected,
                    $sformatf("register sample edge: channel %0d subcode with SCLK edge 8 at %0.1f ns after a clk edge, count %0d at that SCLK edge",
                              n, real'(offset) + 0.5, sample_count_at_edge));
      end
    end

    // Counters and their shadows, live only while the channel runs
    spi_write(ADDRESS_CHANNEL_RESET, 8'h00);
    pulse(c1_unclean, 1, 300);
    check_read(7'h26, 8'(300), "C1 count low");
    pulse(c1_unclean, 1, 5);
    check_read(7'h27, 8'(300 >> 8), "C1 count high from the shadow");
    check_read(7'h26, 8'(305), "C1 count low");
    pulse(c2_failed, 0, 3);
    check_read(7'h18, 8'd3, "C2 count low");
    check_read(7'h19, 8'd0, "C2 count high");
    pulse(atip_crc_error, 3, 260);
    check_read(7'h4A, 8'hFF, "CRC count saturated");
    pulse(c1_unclean, 2, 65540);
    check_read(7'h36, 8'hFF, "C1 count saturated low");
    check_read(7'h37, 8'hFF, "C1 count saturated high");

    // Sticky status, W1C and the interrupt
    spi_write(ADDRESS_IRQ_STATUS, 8'h0F);
    efm_locked[1] = 1'b1;
    atip_locked[1] = 1'b1;
    check_read(7'h21, 8'h03, "live lock bits");
    pulse(overrun, 1, 1);
    pulse(atip_realigned, 1, 1);
    check_read(7'h21, 8'h47, "sticky overrun and realigned");
    check_read(ADDRESS_IRQ_STATUS, 8'h02, "channel 1 pending");
    checks++;
    if (irq !== 1'b0) fail("irq without enable");
    spi_write(ADDRESS_IRQ_ENABLE, 8'h02);
    repeat (3) @(posedge clk_io);
    checks++;
    if (irq !== 1'b1) fail("irq not raised");
    spi_write(7'h21, 8'h04);
    check_read(7'h21, 8'h43, "overrun cleared by W1C");
    spi_write(ADDRESS_IRQ_STATUS, 8'h02);
    check_read(7'h21, 8'h03, "sticky cleared through IRQ_STATUS");
    repeat (3) @(posedge clk_io);
    checks++;
    if (irq !== 1'b0) fail("irq not cleared");
    pulse(efm_sync_lost, 0, 1);
    pulse(c2_failed, 0, 1);
    pulse(atip_crc_error, 0, 1);
    check_read(7'h11, 8'h38, "sync lost, CRC error, C2 failed");
    spi_write(ADDRESS_CHANNEL_RESET, 8'h01);
    check_read(7'h11, 8'h00, "sticky cleared by soft reset");
    check_read(7'h16, 8'h00, "C1 count cleared by soft reset");
    check_read(7'h18, 8'h00, "C2 count cleared by soft reset");

    // MBIST register interface
    mbist_busy = 1'b1;
    mbist_fail = 1'b1;
    mbist_fail_map = 8'h24;
    check_read(ADDRESS_MBIST_STATUS, 8'h05, "mbist busy and fail");
    check_read(ADDRESS_MBIST_FAIL, 8'h24, "mbist fail map");
    mbist_busy = 1'b0;
    mbist_refused = 1'b1;
    check_read(ADDRESS_MBIST_STATUS, 8'h0C, "mbist refused");
    start_pulses = 0;
    spi_write(ADDRESS_MBIST_CONTROL, 8'h01);
    spi_write(ADDRESS_MBIST_CONTROL, 8'h00);
    checks++;
    if (start_pulses != 1) fail($sformatf("%0d mbist start pulses for one start", start_pulses));
    spi_write(ADDRESS_IRQ_ENABLE, 8'h10);
    mbist_done = 1'b1;
    check_read(ADDRESS_IRQ_STATUS, 8'h10, "mbist done pending");
    checks++;
    if (irq !== 1'b1) fail("irq not raised on mbist done");
    spi_write(ADDRESS_IRQ_STATUS, 8'h10);
    check_read(ADDRESS_IRQ_STATUS, 8'h00, "mbist done cleared");
    checks++;
    if (irq !== 1'b0) fail("irq not cleared after mbist done");

    // Shadows cleared by rst_n
    // Every channel's ATIP shadow and channel 2's C1 shadow hold a nonzero copy when rst_n falls.
    // The time inputs drop to 00:00:00 with the reset, as the wobble units' do.
    for (int n = 0; n < 4; n++) begin
      atip_time[n] = {8'h20 + 8'(n), 8'h31 + 8'(n), 8'h42 + 8'(n)};
      check_read(7'(8'h12 + 8'h10 * n), 8'h20 + 8'(n), "ATIP minute before rst_n");
    end
    check_read(7'h36, 8'hFF, "C1 count low before rst_n");
    rst_n = 1'b0;
    atip_time = '0;
    #(RESET_LOW_MIN);
    rst_n = 1'b1;
    #(RESET_LEAD);
    model_reset();
    for (int n = 0; n < 4; n++) begin
      check_read(7'(8'h13 + 8'h10 * n), 8'h00, "ATIP second after rst_n, copied before it");
      check_read(7'(8'h14 + 8'h10 * n), 8'h00, "ATIP frame after rst_n, copied before it");
    end
    check_read(7'h37, 8'h00, "C1 count high after rst_n, copied before it");

    // ATIP registers: reset values at the ports and in reads, REVISION read-only
    chip_reset(RESET_LOW_MIN);
    model_reset();
    model_atip_reset();
    check_atip_reads("ATIP registers after rst_n");
    spi_write(ADDRESS_REVISION, 8'hFD);
    check_read(ADDRESS_REVISION, 8'h02, "REVISION after a write");
    check_read(7'h0E, 8'h00, "unused");
    check_read(7'h0F, 8'h00, "unused");

    // Read-back of every bit while all channels are held, with the bits that do not exist set in the writes
    for (int round = 0; round < 4; round++) begin
      for (int r = 0; r < 6; r++) begin
        case (round)
          0: data = 8'hFF;
          1: data = 8'h00;
          default: data = 8'($urandom) | ~ATIP_BITS[r];
        endcase
        atip_spi_write(ADDRESS_ATIP_CONTROL + 7'(r), data);
      end
      check_atip_reads($sformatf("ATIP read-back, round %0d", round));
    end

    // SPI writes refused with each channel running alone, then with all running
    for (int running = 0; running < 5; running++) begin
      logic [3:0] held;
      held = (running < 4) ? ~(4'b0001 << running) : 4'b0000;
      atip_spi_write(ADDRESS_CHANNEL_RESET, {4'h0, held});
      for (int r = 0; r < 6; r++) begin
        atip_spi_write(ADDRESS_ATIP_CONTROL + 7'(r), ~model_atip[r]);
      end
      check_atip_reads($sformatf("ATIP writes with CHANNEL_RESET 0x%01h", held));
      atip_spi_write(ADDRESS_CHANNEL_RESET, 8'h0F);
    end

    // The write rule cycle by cycle, for each channel and register: a write taken in the cycle after
    // the channel's release is refused, one taken in the cycle before lands, and so does one taken in
    // the cycle after all channels are held again
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 6; r++) begin
        logic [6:0] address[$];
        logic [7:0] values[$];
        logic [7:0] released;
        logic [6:0] register;
        released = {4'h0, 4'hF & ~(4'b0001 << n)};
        register = ADDRESS_ATIP_CONTROL + 7'(r);
        address = '{ADDRESS_CHANNEL_RESET, register};
        values = '{released, ~model_atip[r]};
        forced_writes(address, values, $sformatf("write to 0x%02h in the cycle after channel %0d's release", register, n));
        address = '{ADDRESS_CHANNEL_RESET, register, ADDRESS_CHANNEL_RESET, register};
        values = '{8'h0F, ~model_atip[r], released, model_atip[r]};
        forced_writes(address, values, $sformatf("write to 0x%02h in the cycle after all are held, then before channel %0d's release", register, n));
        address = '{ADDRESS_CHANNEL_RESET};
        values = '{8'h0F};
        forced_writes(address, values, "all channels held again");
      end
    end
    check_atip_reads("ATIP registers after the forced writes");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 300) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "unit bench timed out");
  end

endmodule
