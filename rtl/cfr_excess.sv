// Peak excess and scale

module cfr_excess (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  threshold,
  input  logic         peak_valid,
  input  logic [10:0]  peak_position,
  input  logic [31:0]  peak_sample,
  output logic         peak_pop,
  output logic         scale_valid,
  output logic [10:0]  scale_position,
  output logic [15:0]  scale_i,
  output logic [15:0]  scale_q
);

  // Gain compensation, 0.60725 in units of 2^-16
  localparam logic [7:0] GAIN_HIGH = 8'd155;
  localparam logic [7:0] GAIN_LOW = 8'd117;

  // Magnitude and phase
  logic                vector_busy;
  logic                vector_done;
  logic signed [18:0]  vector_magnitude;
  logic signed [12:0]  vector_angle;
  logic [10:0]         vector_position;

  assign peak_pop = peak_valid && !vector_busy;

  cfr_cordic_vector u_vector (
    .clk       (clk),
    .rst       (rst),
    .start     (peak_pop),
    .in_i      (peak_sample[15:0]),
    .in_q      (peak_sample[31:16]),
    .busy      (vector_busy),
    .done      (vector_done),
    .magnitude (vector_magnitude),
    .angle     (vector_angle)
  );

  always_ff @(posedge clk) begin
    if (peak_pop) begin
      vector_position <= peak_position;
    end
  end

  // Stage valids
  logic        amplitude_part_valid;
  logic        amplitude_valid;
  logic        excess_valid;
  logic        compensated_part_valid;
  logic        compensated_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      amplitude_part_valid <= 1'b0;
      amplitude_valid <= 1'b0;
      excess_valid <= 1'b0;
      compensated_part_valid <= 1'b0;
      compensated_valid <= 1'b0;
    end else begin
      amplitude_part_valid <= vector_done;
      amplitude_valid <= amplitude_part_valid;
      excess_valid <= amplitude_valid;
      compensated_part_valid <= excess_valid;
      compensated_valid <= compensated_part_valid;
    end
  end

  // Compensate magnitude gain, split multiply
  logic [25:0]         amplitude_high;
  logic [24:0]         amplitude_low;
  logic signed [13:0]  wrapped_angle;
  logic [10:0]         amplitude_part_position;
  logic [33:0]         amplitude_product;
  logic [17:0]         amplitude;
  logic signed [12:0]  rotate_angle;
  logic                rotate_upper;
  logic [10:0]         amplitude_position;

  assign amplitude_product = {amplitude_high, 8'd0} + 34'(amplitude_low);

  always_ff @(posedge clk) begin
    if (vector_done) begin
      amplitude_high <= vector_magnitude[17:0] * GAIN_HIGH;
      amplitude_low <= vector_magnitude[17:0] * GAIN_LOW;
      amplitude_part_position <= vector_position;
      if (vector_angle < -13'sd3217) begin
        wrapped_angle <= 14'(vector_angle) + 14'sd6434;
      end else if (vector_angle > 13'sd3217) begin
        wrapped_angle <= 14'(vector_angle) - 14'sd6434;
      end else begin
        wrapped_angle <= 14'(vector_angle);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (amplitude_part_valid) begin
      amplitude <= amplitude_product[33:16];
      amplitude_position <= amplitude_part_position;
      if (wrapped_angle < 0) begin
        rotate_angle <= 13'(wrapped_angle + 14'sd1608);
        rotate_upper <= 1'b0;
      end else begin
        rotate_angle <= 13'(wrapped_angle - 14'sd1608);
        rotate_upper <= 1'b1;
      end
    end
  end

  // Clamp excess at zero
  logic signed [18:0]  excess_difference;
  logic [15:0]         excess;
  logic signed [12:0]  excess_angle;
  logic                excess_upper;
  logic [10:0]         excess_position;

  assign excess_difference = $signed({1'b0, amplitude}) - $signed({3'b000, threshold});

  always_ff @(posedge clk) begin
    if (amplitude_valid) begin
      excess <= excess_difference[18] ? 16'd0 : excess_difference[15:0];
      excess_angle <= rotate_angle;
      excess_upper <= rotate_upper;
      excess_position <= amplitude_position;
    end
  end

  // Compensate rotation gain, split multiply
  logic [23:0]         compensated_high;
  logic [22:0]         compensated_low;
  logic [31:0]         compensated_product;
  logic [15:0]         compensated;
  logic signed [12:0]  compensated_part_angle;
  logic                compensated_part_upper;
  logic [10:0]         compensated_part_position;
  logic signed [12:0]  compensated_angle;
  logic                compensated_upper;
  logic [10:0]         compensated_position;

  assign compensated_product = {compensated_high, 8'd0} + 32'(compensated_low);

  always_ff @(posedge clk) begin
    if (excess_valid) begin
      compensated_high <= excess * GAIN_HIGH;
      compensated_low <= excess * GAIN_LOW;
      compensated_part_angle <= excess_angle;
      compensated_part_upper <= excess_upper;
      compensated_part_position <= excess_position;
    end
  end

  always_ff @(posedge clk) begin
    if (compensated_part_valid) begin
      compensated <= compensated_product[31:16];
      compensated_angle <= compensated_part_angle;
      compensated_upper <= compensated_part_upper;
      compensated_position <= compensated_part_position;
    end
  end

  // Scale vector
  logic                rotate_done;
  logic signed [18:0]  rotate_x;
  logic signed [18:0]  rotate_y;
  logic                output_upper;
  logic [10:0]         output_position;

  cfr_cordic_rotate u_rotate (
    .clk          (clk),
    .rst          (rst),
    .start        (compensated_valid),
    .in_magnitude ({3'b000, compensated}),
    .in_angle     (compensated_angle),
    .busy         (),
    .done         (rotate_done),
    .out_x        (rotate_x),
    .out_y        (rotate_y)
  );

  always_ff @(posedge clk) begin
    if (compensated_valid) begin
      output_upper <= compensated_upper;
      output_position <= compensated_position;
    end
  end

  // Undo quarter turn and saturate
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -20'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [19:0]  output_i;
  logic signed [19:0]  output_q;

  always_comb begin
    if (output_upper) begin
      output_i = -20'(rotate_y);
      output_q = 20'(rotate_x);
    end else begin
      output_i = 20'(rotate_y);
      output_q = -20'(rotate_x);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= rotate_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_done) begin
      scale_position <= output_position;
      scale_i <= saturate(output_i);
      scale_q <= saturate(output_q);
    end
  end

endmodule
