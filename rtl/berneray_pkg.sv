// Shared constants of Berneray-CIRC
// Each unit uses only some of these, so unused ones are not lint findings here.
/* verilator lint_off UNUSEDPARAM */
package berneray_pkg;

  // Decoder width, 1 or 2 symbols a cycle
  localparam int RS_SYMBOLS_PER_CYCLE = 1;

  // Channels and slots
  localparam int CHANNELS = 4;
  localparam int SLOT_CYCLES = 200;
  localparam int ROUND_CYCLES = CHANNELS * SLOT_CYCLES;
  localparam int ROUND_CYCLE_WIDTH = 10;

  // Deinterleave memories
  localparam int SRAMS = 2 * CHANNELS;
  localparam int SRAM_WORDS = 1024;
  localparam int SRAM_ADDRESS_WIDTH = 10;
  localparam int SRAM_DATA_WIDTH = 16;
  localparam int WORD_ERASURE_BIT = 8;
  localparam int WORD_C1_FLAG_BIT = 9;
  localparam int WORD_C2_FLAG_BIT = 10;

  // Decoder results
  localparam logic [1:0] RESULT_CLEAN = 2'd0;
  localparam logic [1:0] RESULT_CORRECTED = 2'd1;
  localparam logic [1:0] RESULT_FAILED = 2'd2;

  // Host frame
  localparam int FRAME_HEADER_BYTES = 5;
  localparam int FRAME_DATA_BYTES = 24;
  localparam int FRAME_BYTES = FRAME_HEADER_BYTES + FRAME_DATA_BYTES;

  // Register addresses
  localparam int REGISTER_ADDRESS_WIDTH = 7;
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CHANNEL_RESET = 7'h01;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_MBIST_CONTROL = 7'h04;
  localparam logic [6:0] ADDRESS_MBIST_STATUS = 7'h05;
  localparam logic [6:0] ADDRESS_MBIST_FAIL = 7'h06;
  localparam logic [6:0] ADDRESS_ATIP_CONTROL = 7'h07;
  localparam logic [6:0] ADDRESS_ATIP_GENERATOR_LOW = 7'h08;
  localparam logic [6:0] ADDRESS_ATIP_GENERATOR_HIGH = 7'h09;
  localparam logic [6:0] ADDRESS_ATIP_CHECK_MASK_LOW = 7'h0A;
  localparam logic [6:0] ADDRESS_ATIP_CHECK_MASK_HIGH = 7'h0B;
  localparam logic [6:0] ADDRESS_ATIP_SYNC = 7'h0C;
  localparam logic [6:0] ADDRESS_REVISION = 7'h0D;

  // Channel n registers sit at 0x10 + 0x10*n plus these offsets
  localparam logic [6:0] ADDRESS_CHANNEL_BASE = 7'h10;
  localparam logic [3:0] OFFSET_SPEED = 4'h0;
  localparam logic [3:0] OFFSET_STATUS = 4'h1;
  localparam logic [3:0] OFFSET_ATIP_MINUTE = 4'h2;
  localparam logic [3:0] OFFSET_ATIP_SECOND = 4'h3;
  localparam logic [3:0] OFFSET_ATIP_FRAME = 4'h4;
  localparam logic [3:0] OFFSET_SUBCODE = 4'h5;
  localparam logic [3:0] OFFSET_C1_COUNT_LOW = 4'h6;
  localparam logic [3:0] OFFSET_C1_COUNT_HIGH = 4'h7;
  localparam logic [3:0] OFFSET_C2_COUNT_LOW = 4'h8;
  localparam logic [3:0] OFFSET_C2_COUNT_HIGH = 4'h9;
  localparam logic [3:0] OFFSET_CRC_COUNT = 4'hA;

  // Register values
  localparam logic [7:0] CHIP_ID = 8'hB5;
  localparam logic [3:0] CHANNEL_RESET_DEFAULT = 4'hF;
  localparam logic [4:0] SPEED_DEFAULT = 5'd16;
  localparam logic [4:0] SPEED_MIN = 5'd1;
  localparam logic [4:0] SPEED_MAX = 5'd17;
  localparam logic [7:0] REVISION = 8'h02;

  // ATIP check of release 1.0, the reset values of the ATIP registers
  localparam logic [13:0] ATIP_GENERATOR_DEFAULT = 14'h1495;
  localparam logic [13:0] ATIP_CHECK_MASK_DEFAULT = 14'h3FFF;
  localparam logic [7:0] ATIP_SYNC_DEFAULT = 8'hE8;

  // CH_STATUS bits
  localparam int STATUS_EFM_LOCKED = 0;
  localparam int STATUS_ATIP_LOCKED = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_EFM_SYNC_LOST = 3;
  localparam int STATUS_ATIP_CRC_ERROR = 4;
  localparam int STATUS_C2_FAILED = 5;
  localparam int STATUS_ATIP_REALIGNED = 6;

  // IRQ_STATUS and IRQ_ENABLE bit of mbist done
  localparam int IRQ_MBIST_DONE = 4;

  // MBIST_STATUS bits
  localparam int MBIST_BUSY = 0;
  localparam int MBIST_DONE = 1;
  localparam int MBIST_FAIL = 2;
  localparam int MBIST_REFUSED = 3;

endpackage
/* verilator lint_on UNUSEDPARAM */
