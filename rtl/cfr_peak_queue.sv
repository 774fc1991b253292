// Peak queue and stall

module cfr_peak_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         iteration_start,
  input  logic         push_valid,
  input  logic [10:0]  push_position,
  input  logic [31:0]  push_sample,
  input  logic         scan_finish,
  input  logic         pop,
  output logic         head_valid,
  output logic [10:0]  head_position,
  output logic [31:0]  head_sample,
  output logic         stall,
  output logic         scan_finished,
  output logic [5:0]   peaks_accepted,
  output logic         dropped_peak
);

  localparam int DEPTH = 4;
  localparam int PEAK_LIMIT = 32;

  logic [10:0]  entry_position [DEPTH];
  logic [31:0]  entry_sample [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         scanning;

  // Engine-side inputs count only on edges that also clock the engine
  logic         engine_edge;
  logic         start;
  logic         push_in_limit;
  logic         accept;
  logic         drop;
  logic         remove;
  logic         finish;
  logic [2:0]   count_next;
  logic [5:0]   accepted_next;
  logic         scanning_next;

  always_comb begin
    engine_edge = !stall;
    start = engine_edge && iteration_start;
    push_in_limit = peaks_accepted < 6'(PEAK_LIMIT);
    accept = engine_edge && push_valid && push_in_limit;
    drop = engine_edge && push_valid && !push_in_limit;
    remove = pop && (count != 3'd0);
    finish = engine_edge && scan_finish;
    count_next = count + 3'(accept) - 3'(remove);
    if (start) begin
      accepted_next = '0;
    end else begin
      accepted_next = peaks_accepted + 6'(accept);
    end
    if (start) begin
      scanning_next = 1'b1;
    end else if (finish) begin
      scanning_next = 1'b0;
    end else begin
      scanning_next = scanning;
    end
  end

  // Pointers, counts and stall
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      scanning <= 1'b0;
      scan_finished <= 1'b0;
      peaks_accepted <= '0;
      dropped_peak <= 1'b0;
      stall <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(accept);
      read_pointer <= read_pointer + 2'(remove);
      count <= count_next;
      scanning <= scanning_next;
      if (start) begin
        scan_finished <= 1'b0;
      end else if (finish) begin
        scan_finished <= 1'b1;
      end
      peaks_accepted <= accepted_next;
      dropped_peak <= drop;
      stall <= (count_next == 3'(DEPTH)) && scanning_next && (accepted_next < 6'(PEAK_LIMIT));
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_position[write_pointer] <= push_position;
      entry_sample[write_pointer] <= push_sample;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_position = entry_position[read_pointer];
  assign head_sample = entry_sample[read_pointer];

endmodule
