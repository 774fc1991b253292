// Shared constants

package cfr_pkg;

  // Stream timing
  localparam int DELAY_BEATS = 4256;
  localparam int SYMBOL_SAMPLES = 2048;
  localparam int SYMBOL_WORDS = 512;
  localparam int CP_LONG = 160;
  localparam int CP_SHORT = 144;
  localparam int SYMBOLS_PER_FRAME = 140;
  localparam int EGRESS_FIFO_DEPTH = 16;

  // Engine limits
  localparam int PEAK_LIMIT = 32;
  localparam int WINDOW_MIN = 4;
  localparam int WINDOW_MAX = 64;
  localparam int ITERATIONS_MAX = 4;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h4743_4652;
  localparam logic [6:0] WINDOW_RESET = 7'd16;
  localparam logic [15:0] THRESHOLD_RESET = 16'hFFFF;

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ITERATIONS = 16'h0004;
  localparam logic [15:0] ADDR_WINDOW = 16'h0008;
  localparam logic [15:0] ADDR_LANES = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD0 = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD1 = 16'h0014;
  localparam logic [15:0] ADDR_THRESHOLD2 = 16'h0018;
  localparam logic [15:0] ADDR_THRESHOLD3 = 16'h001C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0024;
  localparam logic [15:0] ADDR_DROPPED_PEAKS = 16'h0028;
  localparam logic [15:0] ADDR_SYMBOL_CYCLES = 16'h002C;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0030;
  localparam logic [15:0] ADDR_SYMBOL_PEAKS = 16'h0034;
  localparam logic [15:0] ADDR_TABLE_CENTER0 = 16'h0040;
  localparam logic [15:0] ADDR_TABLE_CENTER1 = 16'h0044;
  localparam logic [15:0] ADDR_TABLE_CENTER2 = 16'h0048;
  localparam logic [15:0] ADDR_TABLE_CENTER3 = 16'h004C;
  localparam logic [15:0] ADDR_SCHEDULE = 16'h0400;
  localparam logic [15:0] ADDR_TABLE = 16'h8000;

  // Iteration limit per lane count
  function automatic int iterations_limit(input int lanes);
    return (lanes == 2) ? 2 : ITERATIONS_MAX;
  endfunction

endpackage
