// Egress release, drain and FIFO

module cfr_egress
  import cfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Ingress handshake and beat count
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         beat_pending,
  input  logic [15:0]  beat_number,
  input  logic         beat_done,
  input  logic         release_valid,
  input  logic [15:0]  release_beat,

  // Complete symbols from the packer
  input  logic         complete_valid,
  input  logic [15:0]  complete_release,
  input  logic         complete_cp_long,
  input  logic         complete_buffer,
  input  logic         complete_unprocessed,
  input  logic [7:0]   complete_number,

  // Engine
  output logic         engine_start,
  output logic         start_buffer,
  output logic         start_unprocessed,
  output logic [7:0]   start_number,
  input  logic         engine_done,

  // Drain read
  output logic         drain_read,
  output logic         drain_buffer,
  output logic         drain_macro,
  output logic [7:0]   drain_addr,
  input  logic [127:0] drain_rdata,

  // Egress port
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // A symbol is queued from its last write (beat E) until its last release (beat E + D). The next complete
  // symbols end at E + 2192 or later and at E + 4384 or later, so at most two are queued at any time.
  localparam int QUEUE_DEPTH = 2;
  localparam int STORE_DEPTH = EGRESS_FIFO_DEPTH - 1;
  localparam logic [4:0] CREDITS_FULL = 5'(EGRESS_FIFO_DEPTH);
  localparam logic [10:0] FIRST_PREFIX_LONG = 11'(SYMBOL_SAMPLES - CP_LONG);
  localparam logic [10:0] FIRST_PREFIX_SHORT = 11'(SYMBOL_SAMPLES - CP_SHORT);
  localparam logic [3:0] STORE_LAST = 4'(STORE_DEPTH - 1);

  // Symbol queue
  logic [QUEUE_DEPTH-1:0][15:0] queue_release;
  logic [QUEUE_DEPTH-1:0]       queue_cp_long;
  logic [QUEUE_DEPTH-1:0]       queue_buffer;
  logic [QUEUE_DEPTH-1:0]       queue_unprocessed;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_number;
  logic [1:0]                   write_pointer;
  logic [1:0]                   start_pointer;
  logic [1:0]                   done_pointer;
  logic [1:0]                   read_pointer;
  logic                         start_ready;

  // Ready and credits
  logic                         accept;
  logic                         refund;
  logic                         pop;
  logic [4:0]                   credits;
  logic                         credit_left;
  logic                         wait_valid;
  logic [15:0]                  wait_distance;
  logic                         block;

  // Release tracking
  logic                         head_valid;
  logic                         head_match;
  logic                         active;
  logic                         body;
  logic [10:0]                  active_index;
  logic                         active_buffer;
  logic                         classify_sample;
  logic [10:0]                  classify_index;
  logic                         classify_buffer;
  logic                         last_index;

  // Release pipeline
  logic                         read_valid;
  logic                         read_zero;
  logic [1:0]                   read_lane;
  logic                         capture_valid;
  logic                         capture_read;
  logic                         capture_zero;
  logic [1:0]                   capture_lane;
  logic                         select_valid;
  logic                         select_zero;
  logic [1:0]                   select_lane;
  logic [127:0]                 drain_word;
  logic [31:0]                  push_data;

  // Egress FIFO
  logic [STORE_DEPTH-1:0][31:0] store;
  logic [31:0]                  store_data;
  logic [3:0]                   store_read;
  logic [3:0]                   store_write;
  logic [3:0]                   store_count;
  logic                         store_empty;
  logic                         output_free;
  logic                         load_store;
  logic                         load_bypass;
  logic                         store_push;

  // Queue complete symbols
  always_ff @(posedge clk) begin
    if (complete_valid) begin
      queue_release[write_pointer[0]] <= complete_release;
      queue_cp_long[write_pointer[0]] <= complete_cp_long;
      queue_buffer[write_pointer[0]] <= complete_buffer;
      queue_unprocessed[write_pointer[0]] <= complete_unprocessed;
      queue_number[write_pointer[0]] <= complete_number;
    end
  end

  // Start the oldest waiting symbol once the engine has finished the previous one
  assign start_ready = (start_pointer != write_pointer) & (start_pointer == done_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      start_pointer <= 2'd0;
      done_pointer <= 2'd0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= start_ready;
      if (complete_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (start_ready) begin
        start_pointer <= start_pointer + 2'd1;
      end
      if (engine_done & (done_pointer != start_pointer)) begin
        done_pointer <= done_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_ready) begin
      start_buffer <= queue_buffer[start_pointer[0]];
      start_unprocessed <= queue_unprocessed[start_pointer[0]];
      start_number <= queue_number[start_pointer[0]];
    end
  end

  // Hold the beat that would release the first position of the oldest unfinished symbol. Up to two beats are
  // ahead of it: one in the framer's input register and one accepted in this cycle.
  assign accept = s_axis_tvalid & s_axis_tready;
  assign wait_valid = (done_pointer != write_pointer);
  assign wait_distance = queue_release[done_pointer[0]] - beat_number - {15'd0, beat_pending};
  assign block = wait_valid & ((wait_distance == 16'd0) | ((wait_distance == 16'd1) & accept));

  // Take a credit for every accepted beat. A beat that releases nothing returns it from the framer, and a
  // sample leaving the FIFO returns one.
  assign refund = beat_done & ~release_valid;
  assign pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS_FULL;
    end else begin
      credits <= credits - {4'd0, accept} + {4'd0, refund} + {4'd0, pop};
    end
  end

  // Leave this cycle's pop out of the ready decision, so no path runs from m_axis_tready to s_axis_tready
  assign credit_left = (credits > 5'd1) | ((credits == 5'd1) & ~accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= credit_left & ~block;
    end
  end

  // Find the sample of each released position, zero outside queued symbols
  assign head_valid = (read_pointer != write_pointer);
  assign head_match = head_valid & (release_beat == queue_release[read_pointer[0]]);
  assign classify_sample = active | head_match;

  always_comb begin
    if (active) begin
      classify_index = active_index;
      classify_buffer = active_buffer;
    end else begin
      classify_index = queue_cp_long[read_pointer[0]] ? FIRST_PREFIX_LONG : FIRST_PREFIX_SHORT;
      classify_buffer = queue_buffer[read_pointer[0]];
    end
  end

  assign last_index = &classify_index;

  // Walk the prefix, then the body. Sample 2047 ends the prefix the first time and the symbol the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      body <= 1'b0;
      read_pointer <= 2'd0;
    end else if (release_valid & classify_sample) begin
      active <= ~(body & last_index);
      body <= body ^ last_index;
      if (body & last_index) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid & classify_sample) begin
      active_index <= classify_index + 11'd1;
      active_buffer <= classify_buffer;
    end
  end

  // Read the word at lane 0
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      drain_read <= 1'b0;
    end else begin
      read_valid <= release_valid;
      drain_read <= release_valid & classify_sample & (classify_index[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_zero <= ~classify_sample;
    read_lane <= classify_index[1:0];
    drain_buffer <= classify_buffer;
    drain_macro <= classify_index[2];
    drain_addr <= classify_index[10:3];
  end

  // Wait for the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_read <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_zero <= read_zero;
    capture_lane <= read_lane;
  end

  // Capture the word, because a refill write to the same macro can change its read data before lanes 1 to 3 leave
  always_ff @(posedge clk) begin
    if (capture_read) begin
      drain_word <= drain_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_zero <= capture_zero;
    select_lane <= capture_lane;
  end

  // Select the lane
  assign push_data = select_zero ? 32'd0 : drain_word[32*select_lane +: 32];

  // Fill the output register first, then the store behind it
  assign store_empty = (store_count == 4'd0);
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign load_store = output_free & ~store_empty;
  assign load_bypass = output_free & store_empty & select_valid;
  assign store_push = select_valid & ~load_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= ~store_empty | select_valid;
    end
  end

  // Select the entry read; the pointers wrap at the last entry, so no index falls outside the store
  always_comb begin
    store_data = store[0];
    for (int entry = 1; entry < STORE_DEPTH; entry++) begin
      if (store_read == 4'(entry)) begin
        store_data = store[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_store) begin
      m_axis_tdata <= store_data;
    end else if (load_bypass) begin
      m_axis_tdata <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (store_push && store_write == 4'(entry)) begin
        store[entry] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_read <= 4'd0;
      store_write <= 4'd0;
      store_count <= 4'd0;
    end else begin
      if (load_store) begin
        store_read <= (store_read == STORE_LAST) ? 4'd0 : store_read + 4'd1;
      end
      if (store_push) begin
        store_write <= (store_write == STORE_LAST) ? 4'd0 : store_write + 4'd1;
      end
      store_count <= store_count + {3'd0, store_push} - {3'd0, load_store};
    end
  end

endmodule
