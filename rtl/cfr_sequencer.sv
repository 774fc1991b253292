// Engine sequencer

module cfr_sequencer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,

  // Symbol start and configuration
  input  logic         start,
  input  logic         start_buffer,
  input  logic         start_unprocessed,
  input  logic [2:0]   cfg_iterations,
  input  logic [63:0]  cfg_thresholds,
  input  logic [6:0]   cfg_window,
  input  logic [1:0]   cfg_table,
  input  logic         cfg_bypass,
  input  logic [11:0]  tab_center,
  output logic         active,
  output logic         finish,
  output logic         processed,
  output logic         buffer_select,
  output logic [1:0]   table_select,
  output logic [11:0]  center,
  output logic [23:0]  symbol_peaks,

  // Peak finder
  output logic         iteration_start,
  output logic [15:0]  threshold,
  output logic [6:0]   window,
  output logic         scan_valid,
  output logic [10:0]  scan_position,
  output logic         scan_last,
  input  logic         scan_finished,
  input  logic [5:0]   peaks_accepted,
  input  logic [5:0]   peaks_written,
  output logic         list_read,
  output logic [4:0]   list_index,
  input  logic         list_valid,
  input  logic [10:0]  list_position,
  input  logic [15:0]  list_scale_i,
  input  logic [15:0]  list_scale_q,

  // Pulse fetch
  output logic         table_read,
  output logic [8:0]   read_step,
  output logic         fetch_active,
  output logic         word_load,
  output logic         offset_load,
  output logic [8:0]   fetch_step,
  output logic         fetch_phase,
  output logic [1:0]   pass_offset,

  // Apply lanes and buffer port
  output logic         apply_active,
  output logic         scale_load,
  output logic [15:0]  pass_scale_i,
  output logic [15:0]  pass_scale_q,
  output logic         buffer_read,
  output logic [8:0]   read_word,
  output logic         sample_load,
  output logic         sample_macro,
  output logic         sample_phase,
  output logic         low_load,
  output logic         write_load,
  output logic         buffer_write,
  output logic [8:0]   write_word
);

  // Token stages: table read at 0, buffer read at 4, lanes at 3 to 6, write-back at the last
  localparam int WRITE_STAGE = (LANES == 4) ? 7 : 8;
  localparam int STAGES = WRITE_STAGE + 1;
  localparam int ITERATION_LIMIT = (LANES == 4) ? 4 : 2;
  localparam logic LAST_PHASE = (LANES == 2);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    STREAM,
    SCAN_WAIT,
    LAUNCH_WAIT,
    DRAIN,
    FINISH
  } state_t;

  state_t        state;
  logic [2:0]    iterations;
  logic [63:0]   thresholds;
  logic [1:0]    iteration;
  logic [1:0]    next_iteration;
  logic [8:0]    stream_start;
  logic [2:0]    gap_count;
  logic [5:0]    peak_count;
  logic [5:0]    pass_count;
  logic [5:0]    read_index;
  logic          list_enable;
  logic          next_valid;
  logic [10:0]   next_position;
  logic [15:0]   next_scale_i;
  logic [15:0]   next_scale_q;
  logic [23:0]   peaks_work;

  logic               issue_valid;
  logic               issue_pass;
  logic               issue_phase;
  logic [8:0]         issue_step;
  logic [8:0]         issue_word;
  logic [STAGES-1:1]  stage_valid;
  logic [STAGES-1:1]  stage_pass;
  logic [STAGES-1:1]  stage_phase;
  logic [STAGES-1:1]  stage_first;
  logic [STAGES-1:1]  stage_last;
  logic [8:0]         stage_word [1:STAGES-1];
  logic [8:0]         stage_step [1:2];

  // Launch decision at the end of a pass or while waiting
  logic          last_token;
  logic          decision;
  logic          more_passes;
  logic          more_iterations;
  logic [8:0]    next_start;
  logic [8:0]    distance;
  logic [2:0]    gap;
  logic          gap_allowed;
  logic          launch_pass;
  logic          launch_scan;
  logic          end_symbol;
  logic          skip;
  logic          list_request;
  logic          pipeline_busy;
  logic          first_token;

  assign first_token = issue_step == 9'd0 && !issue_phase;
  assign last_token = issue_step == 9'd511 && issue_phase == LAST_PHASE;
  assign decision = (state == STREAM && last_token && issue_pass) || state == LAUNCH_WAIT;
  assign more_passes = pass_count < peak_count;
  assign next_iteration = iteration + 2'd1;
  assign more_iterations = 3'(iteration) + 3'd1 < iterations;
  assign next_start = more_passes ? next_position[10:2] : 9'd0;
  assign distance = next_start - stream_start;
  assign gap = (state == STREAM) ? 3'd0 : gap_count;

  // Hold the next stream back until each of its reads follows the write-back of that word and never meets a
  // write-back on the same macro. The write-back trails its read by 3 cycles at four lanes and 5 at two.
  generate
    if (LANES == 4) begin : g_gap_four
      assign gap_allowed = gap >= 3'd3 || (gap[0] == distance[0] && 10'(distance) <= 10'd508 + 10'(gap));
    end else begin : g_gap_two
      assign gap_allowed = gap >= 3'd4 || (!gap[0] && {1'b0, distance, 1'b0} <= 11'd1018 + 11'(gap));
    end
  endgenerate

  assign launch_pass = decision && more_passes && next_valid && gap_allowed;
  assign launch_scan = decision && !more_passes && more_iterations && gap_allowed;
  assign end_symbol = decision && !more_passes && !more_iterations;
  assign skip = cfg_iterations == 3'd0 || cfg_bypass || start_unprocessed;
  assign list_request = list_enable && !next_valid && !list_read && !list_valid && read_index < peak_count && peaks_written > read_index;
  assign pipeline_busy = issue_valid || |stage_valid;

  // Configuration snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      iterations <= '0;
      buffer_select <= 1'b0;
      table_select <= '0;
    end else if (start) begin
      iterations <= (cfg_iterations > 3'(ITERATION_LIMIT)) ? 3'(ITERATION_LIMIT) : cfg_iterations;
      buffer_select <= start_buffer;
      table_select <= cfg_table;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      thresholds <= cfg_thresholds;
      window <= cfg_window;
    end
    if (state == SETUP) begin
      center <= tab_center;
    end
  end

  // Symbol control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      processed <= 1'b0;
      iteration <= '0;
      iteration_start <= 1'b0;
      stream_start <= '0;
      gap_count <= '0;
      peak_count <= '0;
      pass_count <= '0;
      list_enable <= 1'b0;
      peaks_work <= '0;
      symbol_peaks <= '0;
    end else begin
      iteration_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            processed <= !skip;
            iteration <= '0;
            peaks_work <= '0;
            state <= skip ? FINISH : SETUP;
          end
        end
        SETUP: begin
          iteration_start <= 1'b1;
          stream_start <= '0;
          peak_count <= '0;
          pass_count <= '0;
          list_enable <= 1'b0;
          state <= STREAM;
        end
        STREAM: begin
          if (last_token && !issue_pass) begin
            state <= SCAN_WAIT;
          end else if (last_token && end_symbol) begin
            state <= DRAIN;
          end else if (last_token && !launch_pass && !launch_scan) begin
            gap_count <= 3'd1;
            state <= LAUNCH_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (scan_finished) begin
            peak_count <= peaks_accepted;
            pass_count <= '0;
            list_enable <= 1'b1;
            for (int index = 0; index < 4; index++) begin
              if (iteration == 2'(index)) begin
                peaks_work[6 * index +: 6] <= peaks_accepted;
              end
            end
            gap_count <= 3'd7;
            state <= LAUNCH_WAIT;
          end
        end
        LAUNCH_WAIT: begin
          if (gap_count != 3'd7) begin
            gap_count <= gap_count + 3'd1;
          end
          if (end_symbol) begin
            state <= DRAIN;
          end else if (launch_pass || launch_scan) begin
            state <= STREAM;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (processed) begin
            symbol_peaks <= peaks_work;
          end
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Launch the next stream
      if (launch_pass) begin
        stream_start <= next_start;
        pass_count <= pass_count + 6'd1;
      end
      if (launch_scan) begin
        iteration_start <= 1'b1;
        iteration <= next_iteration;
        stream_start <= '0;
        peak_count <= '0;
        pass_count <= '0;
        list_enable <= 1'b0;
      end
    end
  end

  // Threshold of the iteration
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      threshold <= thresholds[15:0];
    end else if (launch_scan) begin
      threshold <= thresholds[16 * next_iteration +: 16];
    end
  end

  // Peak list prefetch, one entry ahead of the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      list_read <= 1'b0;
      next_valid <= 1'b0;
      read_index <= '0;
    end else begin
      if (list_request) begin
        list_read <= 1'b1;
      end else if (list_read && list_valid) begin
        list_read <= 1'b0;
      end
      if (list_read && list_valid) begin
        next_valid <= 1'b1;
        read_index <= read_index + 6'd1;
      end else if (launch_pass) begin
        next_valid <= 1'b0;
      end
      if (state == SETUP || launch_scan) begin
        read_index <= '0;
      end
      if (state == SETUP) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_read && list_valid) begin
      next_position <= list_position;
      next_scale_i <= list_scale_i;
      next_scale_q <= list_scale_q;
    end
  end

  assign list_index = read_index[4:0];

  // Pass registers, held from the first token of a pass to the next launch
  always_ff @(posedge clk) begin
    if (launch_pass) begin
      pass_offset <= next_position[1:0];
      pass_scale_i <= next_scale_i;
      pass_scale_q <= next_scale_q;
    end
  end

  // Issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_pass <= 1'b0;
      issue_phase <= 1'b0;
    end else if (state == SETUP || launch_scan || launch_pass) begin
      issue_valid <= 1'b1;
      issue_pass <= launch_pass;
      issue_phase <= 1'b0;
    end else if (state == STREAM && last_token) begin
      issue_valid <= 1'b0;
    end else if (state == STREAM) begin
      issue_phase <= (LANES == 2) && !issue_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_step <= '0;
      issue_word <= '0;
    end else if (state == SETUP || launch_scan || launch_pass) begin
      issue_step <= '0;
      issue_word <= launch_pass ? next_start : 9'd0;
    end else if (state == STREAM && (LANES == 4 || issue_phase)) begin
      issue_step <= issue_step + 9'd1;
      issue_word <= issue_word + 9'd1;
    end
  end

  // Later stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_pass <= '0;
      stage_phase <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], issue_valid};
      stage_pass <= {stage_pass[STAGES-2:1], issue_pass};
      stage_phase <= {stage_phase[STAGES-2:1], issue_phase};
      stage_first <= {stage_first[STAGES-2:1], first_token};
      stage_last <= {stage_last[STAGES-2:1], last_token};
    end
  end

  always_ff @(posedge clk) begin
    stage_word[1] <= issue_word;
    for (int index = 2; index < STAGES; index++) begin
      stage_word[index] <= stage_word[index - 1];
    end
    stage_step[1] <= issue_step;
    stage_step[2] <= stage_step[1];
  end

  // Symbol status
  assign active = state != IDLE;
  assign finish = state == FINISH;

  // Scan samples, from the sample register two stages after the buffer read
  assign scan_valid = stage_valid[6] && !stage_pass[6];
  assign scan_position = (LANES == 4) ? {stage_word[6], 2'b00} : {stage_word[6], stage_phase[6], 1'b0};
  assign scan_last = scan_valid && stage_last[6];

  // Pulse fetch controls
  assign table_read = issue_valid && issue_pass && !issue_phase;
  assign read_step = issue_step;
  assign word_load = stage_valid[1] && stage_pass[1] && !stage_phase[1];
  assign offset_load = stage_valid[1] && stage_pass[1] && stage_first[1];
  assign fetch_active = (stage_valid[1] && stage_pass[1]) || (stage_valid[2] && stage_pass[2]);
  assign fetch_step = stage_step[2];
  assign fetch_phase = stage_phase[2];

  // Apply and buffer controls
  assign scale_load = stage_valid[2] && stage_pass[2] && stage_first[2];
  assign apply_active = scale_load || |(stage_valid[6:3] & stage_pass[6:3]);
  assign buffer_read = stage_valid[4] && !stage_phase[4];
  assign read_word = stage_word[4];
  assign sample_load = stage_valid[5] && !stage_phase[5];
  assign sample_macro = stage_word[5][0];
  assign sample_phase = stage_phase[6];
  assign low_load = stage_valid[6] && stage_pass[6] && stage_phase[6] != LAST_PHASE;
  assign write_load = stage_valid[6] && stage_pass[6] && stage_phase[6] == LAST_PHASE;
  assign buffer_write = stage_valid[WRITE_STAGE] && stage_pass[WRITE_STAGE] && stage_phase[WRITE_STAGE] == LAST_PHASE;
  assign write_word = stage_word[WRITE_STAGE];


  // Check that no buffer word is read while its write-back is pending
  always_ff @(posedge clk) begin
    if (!rst && buffer_read) begin
      for (int index = 5; index < STAGES; index++) begin
        assert (!(stage_valid[index] && stage_pass[index] && stage_word[index] == read_word))
          else $error("word %0d read before its write-back", read_word);
      end
    end
  end

endmodule
