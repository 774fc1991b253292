// CFR engine

module cfr_engine #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_buffer,
  input  logic               start_unprocessed,
  input  logic [2:0]         cfg_iterations,
  input  logic [4*16-1:0]    cfg_thresholds,
  input  logic [6:0]         cfg_window,
  input  logic [1:0]         cfg_table,
  input  logic               cfg_bypass,
  output logic               busy,
  output logic               done,
  output logic               buffer_owned,
  output logic               owned_buffer,
  output logic [1:0]         buf_enable,
  output logic [1:0]         buf_write,
  output logic [1:0][7:0]    buf_addr,
  output logic [1:0][127:0]  buf_wdata,
  input  logic [1:0][127:0]  buf_rdata,
  output logic               tab_enable,
  output logic [7:0]         tab_addr,
  output logic [1:0]         table_in_use,
  input  logic [127:0]       tab_rdata,
  input  logic [11:0]        tab_center,
  output logic               dropped_peak,
  output logic [16:0]        symbol_cycles,
  output logic [15:0]        stall_cycles,
  output logic [23:0]        symbol_peaks
);

  // Check lane count
  generate
    if (LANES != 2 && LANES != 4) begin : g_lanes_check
      $error("cfr_engine: LANES must be 2 or 4");
    end
  endgenerate

  logic                    stall;
  logic                    active;
  logic                    finish;
  logic                    processed;
  logic                    buffer_select;
  logic [1:0]              table_select;
  logic [11:0]             center;

  logic                    iteration_start;
  logic [15:0]             threshold;
  logic [6:0]              window;
  logic                    scan_valid;
  logic [10:0]             scan_position;
  logic                    scan_last;
  logic [LANES*32-1:0]     scan_samples;
  logic                    scan_finished;
  logic [5:0]              peaks_accepted;
  logic [5:0]              peaks_written;
  logic                    list_read;
  logic [4:0]              list_index;
  logic                    list_valid;
  logic [10:0]             list_position;
  logic [15:0]             list_scale_i;
  logic [15:0]             list_scale_q;

  logic                    table_read;
  logic [8:0]              read_step;
  logic                    fetch_active;
  logic                    word_load;
  logic                    offset_load;
  logic [8:0]              fetch_step;
  logic                    fetch_phase;
  logic [1:0]              pass_offset;
  logic [LANES-1:0][11:0]  coef_i;
  logic [LANES-1:0][11:0]  coef_q;
  logic [LANES-1:0]        conj;

  logic                    apply_active;
  logic                    scale_load;
  logic [15:0]             pass_scale_i;
  logic [15:0]             pass_scale_q;
  logic                    buffer_read;
  logic [8:0]              read_word;
  logic                    sample_load;
  logic                    sample_macro;
  logic                    sample_phase;
  logic                    low_load;
  logic                    write_load;
  logic                    buffer_write;
  logic [8:0]              write_word;

  // Engine clocks, each unit gated by its own activity and the stall
  logic                    sequencer_clk;
  logic                    fetch_clk;
  logic                    sample_clk;
  logic                    apply_clk;
  logic                    status_clk;
  logic                    sequencer_enable;
  logic                    fetch_enable;
  logic                    sample_enable;
  logic                    apply_enable;
  logic                    status_enable;

  assign sequencer_enable = rst || ((start || active) && !stall);
  assign fetch_enable = fetch_active && !stall;
  assign sample_enable = sample_load && !stall;
  assign apply_enable = apply_active && !stall;
  assign status_enable = rst || start || active;

  cfr_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  cfr_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  cfr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  cfr_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_enable),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  // Status counters keep running through the stall
  cfr_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Sequencer
  cfr_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (sequencer_clk),
    .rst               (rst),
    .start             (start),
    .start_buffer      (start_buffer),
    .start_unprocessed (start_unprocessed),
    .cfg_iterations    (cfg_iterations),
    .cfg_thresholds    (cfg_thresholds),
    .cfg_window        (cfg_window),
    .cfg_table         (cfg_table),
    .cfg_bypass        (cfg_bypass),
    .tab_center        (tab_center),
    .active            (active),
    .finish            (finish),
    .processed         (processed),
    .buffer_select     (buffer_select),
    .table_select      (table_select),
    .center            (center),
    .symbol_peaks      (symbol_peaks),
    .iteration_start   (iteration_start),
    .threshold         (threshold),
    .window            (window),
    .scan_valid        (scan_valid),
    .scan_position     (scan_position),
    .scan_last         (scan_last),
    .scan_finished     (scan_finished),
    .peaks_accepted    (peaks_accepted),
    .peaks_written     (peaks_written),
    .list_read         (list_read),
    .list_index        (list_index),
    .list_valid        (list_valid),
    .list_position     (list_position),
    .list_scale_i      (list_scale_i),
    .list_scale_q      (list_scale_q),
    .table_read        (table_read),
    .read_step         (read_step),
    .fetch_active      (fetch_active),
    .word_load         (word_load),
    .offset_load       (offset_load),
    .fetch_step        (fetch_step),
    .fetch_phase       (fetch_phase),
    .pass_offset       (pass_offset),
    .apply_active      (apply_active),
    .scale_load        (scale_load),
    .pass_scale_i      (pass_scale_i),
    .pass_scale_q      (pass_scale_q),
    .buffer_read       (buffer_read),
    .read_word         (read_word),
    .sample_load       (sample_load),
    .sample_macro      (sample_macro),
    .sample_phase      (sample_phase),
    .low_load          (low_load),
    .write_load        (write_load),
    .buffer_write      (buffer_write),
    .write_word        (write_word)
  );

  // Peak finder, its scan on the sequencer clock
  cfr_peak_finder #(
    .LANES (LANES)
  ) u_peak_finder (
    .clk             (clk),
    .engine_clk      (sequencer_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .iteration_start (iteration_start),
    .threshold       (threshold),
    .window          (window),
    .scan_valid      (scan_valid),
    .scan_position   (scan_position),
    .scan_samples    (scan_samples),
    .scan_last       (scan_last),
    .stall           (stall),
    .scan_finished   (scan_finished),
    .peaks_accepted  (peaks_accepted),
    .peaks_written   (peaks_written),
    .dropped_peak    (dropped_peak),
    .list_read       (list_read),
    .list_index      (list_index),
    .list_valid      (list_valid),
    .list_position   (list_position),
    .list_scale_i    (list_scale_i),
    .list_scale_q    (list_scale_q)
  );

  // Sample register
  logic [127:0]  sample_word;

  always_ff @(posedge sample_clk) begin
    sample_word <= buf_rdata[sample_macro];
  end

  // Lanes of the sample word in this cycle
  logic [LANES*32-1:0]  lane_samples;

  generate
    if (LANES == 4) begin : g_samples_four
      assign lane_samples = sample_word;
    end else begin : g_samples_two
      assign lane_samples = sample_phase ? sample_word[127:64] : sample_word[63:0];
    end
  endgenerate

  assign scan_samples = lane_samples;

  // Pulse fetch
  cfr_pulse_fetch #(
    .LANES (LANES)
  ) u_pulse_fetch (
    .clk         (fetch_clk),
    .read_step   (read_step),
    .tab_addr    (tab_addr),
    .tab_rdata   (tab_rdata),
    .center      (center),
    .word_load   (word_load),
    .offset_load (offset_load),
    .pass_offset (pass_offset),
    .step        (fetch_step),
    .phase       (fetch_phase),
    .coef_i      (coef_i),
    .coef_q      (coef_q),
    .conj        (conj)
  );

  assign tab_enable = table_read && !stall;
  assign table_in_use = start ? cfg_table : table_select;

  // Scale of the pass
  logic [15:0]  scale_i;
  logic [15:0]  scale_q;

  always_ff @(posedge apply_clk) begin
    if (scale_load) begin
      scale_i <= pass_scale_i;
      scale_q <= pass_scale_q;
    end
  end

  // Apply lanes
  logic [LANES*32-1:0]  lane_results;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cfr_apply_lane u_lane (
      .clk     (apply_clk),
      .scale_i (scale_i),
      .scale_q (scale_q),
      .coef_i  (coef_i[lane]),
      .coef_q  (coef_q[lane]),
      .conj    (conj[lane]),
      .sample  (lane_samples[32 * lane +: 32]),
      .result  (lane_results[32 * lane +: 32])
    );
  end

  // Write-back word
  logic [127:0]  write_data;

  generate
    if (LANES == 4) begin : g_write_four
      always_ff @(posedge apply_clk) begin
        if (write_load) begin
          write_data <= lane_results;
        end
      end
    end else begin : g_write_two
      logic [63:0]  low_half;

      always_ff @(posedge apply_clk) begin
        if (low_load) begin
          low_half <= lane_results;
        end
        if (write_load) begin
          write_data <= {lane_results, low_half};
        end
      end
    end
  endgenerate

  // Buffer port, reads and writes of one cycle on opposite macros
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic  read_here;
    logic  write_here;

    assign read_here = buffer_read && read_word[0] == 1'(macro);
    assign write_here = buffer_write && write_word[0] == 1'(macro);
    assign buf_enable[macro] = (read_here || write_here) && !stall;
    assign buf_write[macro] = write_here;
    assign buf_addr[macro] = write_here ? write_word[8:1] : read_word[8:1];
    assign buf_wdata[macro] = write_data;
  end

  // Ownership
  assign busy = start || active;
  assign done = finish;
  assign buffer_owned = busy;
  assign owned_buffer = start ? start_buffer : buffer_select;

  // Cycle and stall counts of the symbol
  logic [16:0]  cycle_count;
  logic [15:0]  stall_count;

  always_ff @(posedge status_clk) begin
    if (rst) begin
      cycle_count <= '0;
      stall_count <= '0;
      symbol_cycles <= '0;
      stall_cycles <= '0;
    end else if (start) begin
      cycle_count <= '0;
      stall_count <= '0;
    end else if (active) begin
      cycle_count <= cycle_count + 17'd1;
      stall_count <= stall_count + 16'(stall);
      if (finish && processed) begin
        symbol_cycles <= cycle_count + 17'd1;
        stall_cycles <= stall_count;
      end
    end
  end

  // Check buffer port use and the start handshake
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(buffer_read && buffer_write && read_word[0] == write_word[0]))
        else $error("buffer macro %0d read and written in one cycle", read_word[0]);
      assert (!(start && active))
        else $error("start while the engine is busy");
      assert (!(stall && (start || finish)))
        else $error("stall at the start or end of a symbol");
    end
  end

endmodule
