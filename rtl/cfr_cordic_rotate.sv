// Rotation CORDIC, one micro-rotation a cycle

module cfr_cordic_rotate (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [18:0] in_magnitude,
  input  logic signed [12:0] in_angle,
  output logic               busy,
  output logic               done,
  output logic signed [18:0] out_x,
  output logic signed [18:0] out_y
);

  localparam int STEPS = 11;

  logic [3:0]          step;
  logic signed [18:0]  x;
  logic signed [18:0]  y;
  logic signed [12:0]  z;

  // Arctangent table, 2^-10 rad
  function automatic logic signed [12:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 13'sd804;
      4'd1:    arctangent = 13'sd475;
      4'd2:    arctangent = 13'sd251;
      4'd3:    arctangent = 13'sd127;
      4'd4:    arctangent = 13'sd64;
      4'd5:    arctangent = 13'sd32;
      4'd6:    arctangent = 13'sd16;
      4'd7:    arctangent = 13'sd8;
      4'd8:    arctangent = 13'sd4;
      4'd9:    arctangent = 13'sd2;
      4'd10:   arctangent = 13'sd1;
      default: arctangent = 13'sd0;
    endcase
  endfunction

  // Micro-rotation towards z = 0
  logic signed [18:0]  x_shifted;
  logic signed [18:0]  y_shifted;
  logic signed [18:0]  x_next;
  logic signed [18:0]  y_next;
  logic signed [12:0]  z_next;

  always_comb begin
    x_shifted = x >>> step;
    y_shifted = y >>> step;
    if (z < 0) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      z_next = z + arctangent(step);
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      z_next = z - arctangent(step);
    end
  end

  // Step control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && (step == 4'(STEPS - 1));
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      x <= in_magnitude;
      y <= '0;
      z <= in_angle;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign out_x = x;
  assign out_y = y;

endmodule
