// Apply lane against the grade's

module lane_compare;

  localparam int CYCLES = 400000;

  logic         clk = 1'b0;
  logic         scale_load;
  logic [15:0]  scale_i;
  logic [15:0]  scale_q;
  logic [11:0]  coef_i;
  logic [11:0]  coef_q;
  logic         conj;
  logic [31:0]  sample;
  logic [31:0]  grade_result;
  logic [31:0]  result;
  int           errors = 0;

  grade_apply_lane u_grade (
    .clk          (clk),
    .scale_load   (scale_load),
    .pass_scale_i (scale_i),
    .pass_scale_q (scale_q),
    .coef_i       (coef_i),
    .coef_q       (coef_q),
    .conj         (conj),
    .sample       (sample),
    .result       (grade_result)
  );

  cfr_apply_lane u_lane (
    .clk          (clk),
    .scale_load   (scale_load),
    .pass_scale_i (scale_i),
    .pass_scale_q (scale_q),
    .coef_i       (coef_i),
    .coef_q       (coef_q),
    .conj         (conj),
    .sample       (sample),
    .result       (result)
  );

  // Draw extremes often, since the corrections of the recoding matter most there
  function automatic logic [15:0] draw16();
    case ($urandom % 6)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'hffff;
      3: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] draw12();
    case ($urandom % 6)
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'hfff;
      3: return 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  initial begin
    scale_load = 1'b1;
    scale_i = '0;
    scale_q = '0;
    coef_i = '0;
    coef_q = '0;
    conj = 1'b0;
    sample = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (cycle > 8 && result !== grade_result) begin
        errors++;
        if (errors <= 10) begin
          $display("lane-compare: cycle %0d grade %h release %h", cycle, grade_result, result);
        end
      end
      if (cycle % 100000 == 0) begin
        $display("lane-compare: %0d cycles, %0d differences", cycle, errors);
      end
      scale_load = ($urandom % 50) == 0;
      if (scale_load) begin
        scale_i = draw16();
        scale_q = draw16();
      end
      coef_i = draw12();
      coef_q = draw12();
      conj = 1'($urandom);
      sample = {draw16(), draw16()};
    end
    if (errors) begin
      $error("lane-compare: %0d of %0d cycles differ", errors, CYCLES);
    end else begin
      $display("lane-compare: PASS, %0d cycles equal", CYCLES);
    end
    $finish;
  end

endmodule
