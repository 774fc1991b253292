// Peak finder

module cfr_peak_finder #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 engine_clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 iteration_start,
  input  logic [15:0]          threshold,
  input  logic [6:0]           window,
  input  logic                 scan_valid,
  input  logic [10:0]          scan_position,
  input  logic [LANES*32-1:0]  scan_samples,
  input  logic                 scan_last,
  output logic                 stall,
  output logic                 scan_finished,
  output logic [5:0]           peaks_accepted,
  output logic [5:0]           peaks_written,
  output logic                 dropped_peak,
  input  logic                 list_read,
  input  logic [4:0]           list_index,
  output logic                 list_valid,
  output logic [10:0]          list_position,
  output logic [15:0]          list_scale_i,
  output logic [15:0]          list_scale_q
);

  // Check lane count
  generate
    if (LANES != 2 && LANES != 4) begin : g_lanes_check
      $error("cfr_peak_finder: LANES must be 2 or 4");
    end
  endgenerate

  // Scan on the engine clock
  logic         push_valid;
  logic [10:0]  push_position;
  logic [31:0]  push_sample;
  logic         scan_finish;

  cfr_scan #(
    .LANES (LANES)
  ) u_scan (
    .clk             (engine_clk),
    .rst             (rst),
    .iteration_start (iteration_start),
    .threshold       (threshold),
    .window          (window),
    .scan_valid      (scan_valid),
    .scan_position   (scan_position),
    .scan_samples    (scan_samples),
    .scan_last       (scan_last),
    .push_valid      (push_valid),
    .push_position   (push_position),
    .push_sample     (push_sample),
    .finish          (scan_finish)
  );

  // Queue and stall
  logic         head_valid;
  logic [10:0]  head_position;
  logic [31:0]  head_sample;
  logic         head_pop;

  cfr_peak_queue u_queue (
    .clk             (clk),
    .rst             (rst),
    .iteration_start (iteration_start),
    .push_valid      (push_valid),
    .push_position   (push_position),
    .push_sample     (push_sample),
    .scan_finish     (scan_finish),
    .pop             (head_pop),
    .head_valid      (head_valid),
    .head_position   (head_position),
    .head_sample     (head_sample),
    .stall           (stall),
    .scan_finished   (scan_finished),
    .peaks_accepted  (peaks_accepted),
    .dropped_peak    (dropped_peak)
  );

  // Excess
  logic         scale_valid;
  logic [10:0]  scale_position;
  logic [15:0]  scale_i;
  logic [15:0]  scale_q;

  cfr_excess u_excess (
    .clk            (clk),
    .rst            (rst),
    .threshold      (threshold),
    .peak_valid     (head_valid),
    .peak_position  (head_position),
    .peak_sample    (head_sample),
    .peak_pop       (head_pop),
    .scale_valid    (scale_valid),
    .scale_position (scale_position),
    .scale_i        (scale_i),
    .scale_q        (scale_q)
  );

  // Peak list, the engine pulse counts once per engine edge
  logic         list_clear;

  assign list_clear = iteration_start && !stall;

  cfr_peak_list u_list (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .iteration_start (list_clear),
    .write_valid     (scale_valid),
    .write_position  (scale_position),
    .write_scale_i   (scale_i),
    .write_scale_q   (scale_q),
    .peaks_written   (peaks_written),
    .list_read       (list_read),
    .list_index      (list_index),
    .list_valid      (list_valid),
    .list_position   (list_position),
    .list_scale_i    (list_scale_i),
    .list_scale_q    (list_scale_q)
  );

endmodule
