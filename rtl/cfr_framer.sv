// Symbol framer

module cfr_framer
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Ingress port
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic        sym_strobe,
  input  logic [7:0]  sym_num,

  // Beat count for the credit logic
  output logic        beat_pending,        // a beat waits in the input register
  output logic [15:0] beat_number,         // number of the next counted beat
  output logic        beat_done,           // a beat left the framer last cycle

  // Release of one output position per counted beat from beat DELAY_BEATS on
  output logic        release_valid,
  output logic [15:0] release_beat,

  // Sample of a symbol body
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic [10:0] sample_index,
  output logic        sample_buffer,
  output logic        sample_last,

  // Current symbol, stable in the cycle after sample_last
  output logic [15:0] symbol_release,      // beat that releases the symbol's first position
  output logic        symbol_cp_long,
  output logic        symbol_unprocessed,
  output logic [7:0]  symbol_number,

  // Status
  output logic        framed,
  output logic [1:0]  framing_error        // [0] cut symbol, [1] symbol number out of range
);

  localparam logic [15:0] DELAY = 16'(DELAY_BEATS);
  localparam logic [15:0] LAST_SILENT_BEAT = 16'(DELAY_BEATS - 1);
  localparam logic [10:0] LAST_SAMPLE = 11'(SYMBOL_SAMPLES - 1);
  localparam logic [10:0] LAST_PREFIX_LONG = 11'(CP_LONG - 1);
  localparam logic [10:0] LAST_PREFIX_SHORT = 11'(CP_SHORT - 1);
  localparam logic [7:0] NUMBER_LIMIT = 8'(SYMBOLS_PER_FRAME);

  logic [31:0] input_data;
  logic        input_strobe;
  logic [7:0]  input_number;

  logic        counted;
  logic        releasing;
  logic        in_symbol;
  logic        in_body;
  logic [10:0] position;
  logic        next_buffer;
  logic        symbol_buffer;
  logic [10:0] last_prefix;
  logic        body_end;
  logic        prefix_end;

  logic [4:0]  digit_sum;
  logic [3:0]  digit_fold;
  logic        number_cp_long;
  logic        number_high;

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_pending <= 1'b0;
    end else begin
      beat_pending <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid & s_axis_tready) begin
      input_data <= s_axis_tdata;
      input_strobe <= sym_strobe;
      input_number <= sym_num;
    end
  end

  // Find the prefix length from the octal digit sum, which keeps the symbol number modulo 7
  assign digit_sum = {3'd0, input_number[7:6]} + {2'd0, input_number[5:3]} + {2'd0, input_number[2:0]};
  assign digit_fold = {2'd0, digit_sum[4:3]} + {1'b0, digit_sum[2:0]};
  assign number_cp_long = (digit_fold == 4'd0) | (digit_fold == 4'd7);
  assign number_high = (input_number >= NUMBER_LIMIT);

  // Count beats from the first strobe on
  assign counted = beat_pending & (framed | input_strobe);
  assign last_prefix = symbol_cp_long ? LAST_PREFIX_LONG : LAST_PREFIX_SHORT;
  assign prefix_end = ~in_body & (position == last_prefix);
  assign body_end = in_body & (position == LAST_SAMPLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= 1'b0;
      releasing <= 1'b0;
      beat_number <= 16'd0;
    end else if (counted) begin
      framed <= 1'b1;
      beat_number <= beat_number + 16'd1;
      if (beat_number == LAST_SILENT_BEAT) begin
        releasing <= 1'b1;
      end
    end
  end

  // Track the symbol in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      in_symbol <= 1'b0;
      in_body <= 1'b0;
      position <= 11'd0;
      next_buffer <= 1'b0;
    end else if (counted) begin
      if (input_strobe) begin
        in_symbol <= 1'b1;
        in_body <= 1'b0;
        position <= 11'd1;
      end else if (in_symbol) begin
        if (prefix_end) begin
          in_body <= 1'b1;
          position <= 11'd0;
        end else begin
          position <= position + 11'd1;
        end
        if (body_end) begin
          in_symbol <= 1'b0;
          in_body <= 1'b0;
          next_buffer <= ~next_buffer;
        end
      end
    end
  end

  // Take the new symbol's fields at its strobe. A cut symbol leaves next_buffer alone, so its successor reuses its buffer.
  always_ff @(posedge clk) begin
    if (counted & input_strobe) begin
      symbol_release <= beat_number + DELAY;
      symbol_cp_long <= number_cp_long;
      symbol_unprocessed <= number_high;
      symbol_number <= input_number;
      symbol_buffer <= next_buffer;
    end
  end

  // Report framing errors
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error <= 2'b00;
    end else begin
      framing_error[0] <= counted & input_strobe & in_symbol;
      framing_error[1] <= counted & input_strobe & number_high;
    end
  end

  // Flag releases and refunds
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_done <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      beat_done <= beat_pending;
      release_valid <= counted & releasing;
    end
  end

  always_ff @(posedge clk) begin
    release_beat <= beat_number;
  end

  // Pass body samples to the packer
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= counted & ~input_strobe & in_body;
      sample_last <= counted & ~input_strobe & body_end;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= input_data;
    sample_index <= position;
    sample_buffer <= symbol_buffer;
  end

endmodule
