// Pulse coefficient fetch

module cfr_pulse_fetch #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic [8:0]              read_step,
  output logic [7:0]              tab_addr,
  input  logic [127:0]            tab_rdata,
  input  logic [11:0]             center,
  input  logic                    word_load,
  input  logic                    offset_load,
  input  logic [1:0]              pass_offset,
  input  logic [8:0]              step,
  input  logic                    phase,
  output logic [LANES-1:0][11:0]  coef_i,
  output logic [LANES-1:0][11:0]  coef_q,
  output logic [LANES-1:0]        conj
);

  // Table words rise to 255 over the first half of a pass, then fall back to 0
  assign tab_addr = read_step[8] ? ~read_step[7:0] : read_step[7:0];

  // Current and previous table words, step 0 needs word 0 only, so a pass has no priming read
  logic [127:0]  current_word;
  logic [127:0]  previous_word;
  logic [1:0]    offset;

  always_ff @(posedge clk) begin
    if (word_load) begin
      current_word <= tab_rdata;
      previous_word <= current_word;
    end
    if (offset_load) begin
      offset <= pass_offset;
    end
  end

  // Step zones of a pass
  logic  step_first;
  logic  step_middle;
  logic  step_high;

  assign step_first = step == 9'd0;
  assign step_middle = step == 9'd256;
  assign step_high = step > 9'd256;

  // Select coefficient per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]    sample_lane;
    logic          is_center;
    logic          is_conj;
    logic          use_previous;
    logic [1:0]    word_lane;
    logic [127:0]  word;
    logic [23:0]   coefficient;

    assign sample_lane = phase ? 2'(LANES + lane) : 2'(lane);
    assign is_center = step_middle && sample_lane == offset;
    assign is_conj = (step_first && sample_lane < offset) || (step_middle && sample_lane > offset) || step_high;
    assign use_previous = (!step_first && !step_high && sample_lane < offset) || (step_high && sample_lane <= offset);
    assign word_lane = is_conj ? offset - sample_lane : sample_lane - offset;
    assign word = use_previous ? previous_word : current_word;
    assign coefficient = word[24 * word_lane +: 24];

    always_ff @(posedge clk) begin
      coef_i[lane] <= is_center ? center : coefficient[11:0];
      coef_q[lane] <= is_center ? 12'd0 : coefficient[23:12];
      conj[lane] <= is_conj;
    end
  end

endmodule
