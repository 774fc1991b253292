// Apply lane

module cfr_apply_lane (
  input  logic         clk,
  input  logic [15:0]  scale_i,
  input  logic [15:0]  scale_q,
  input  logic [11:0]  coef_i,
  input  logic [11:0]  coef_q,
  input  logic         conj,
  input  logic [31:0]  sample,
  output logic [31:0]  result
);

  // Split each coefficient into a signed high part and an unsigned low part
  logic signed [15:0]  scale_i_signed;
  logic signed [15:0]  scale_q_signed;
  logic signed [5:0]   coef_i_high;
  logic signed [6:0]   coef_i_low;
  logic signed [5:0]   coef_q_high;
  logic signed [6:0]   coef_q_low;

  assign scale_i_signed = scale_i;
  assign scale_q_signed = scale_q;
  assign coef_i_high = coef_i[11:6];
  assign coef_i_low = {1'b0, coef_i[5:0]};
  assign coef_q_high = coef_q[11:6];
  assign coef_q_low = {1'b0, coef_q[5:0]};

  // Partial products
  logic signed [21:0]  ii_high;
  logic signed [22:0]  ii_low;
  logic signed [21:0]  qq_high;
  logic signed [22:0]  qq_low;
  logic signed [21:0]  iq_high;
  logic signed [22:0]  iq_low;
  logic signed [21:0]  qi_high;
  logic signed [22:0]  qi_low;
  logic                conj_partial;

  always_ff @(posedge clk) begin
    ii_high <= scale_i_signed * coef_i_high;
    ii_low <= scale_i_signed * coef_i_low;
    qq_high <= scale_q_signed * coef_q_high;
    qq_low <= scale_q_signed * coef_q_low;
    iq_high <= scale_i_signed * coef_q_high;
    iq_low <= scale_i_signed * coef_q_low;
    qi_high <= scale_q_signed * coef_i_high;
    qi_low <= scale_q_signed * coef_i_low;
    conj_partial <= conj;
  end

  // Full products, the rounding constant added here to keep one adder in the next stage
  logic signed [27:0]  product_ii;
  logic signed [27:0]  product_qq;
  logic signed [27:0]  product_iq;
  logic signed [27:0]  product_qi;
  logic                conj_product;

  always_ff @(posedge clk) begin
    product_ii <= (28'(ii_high) <<< 6) + 28'(ii_low) + 28'sd512;
    product_qq <= (28'(qq_high) <<< 6) + 28'(qq_low);
    product_iq <= (28'(iq_high) <<< 6) + 28'(iq_low);
    product_qi <= (28'(qi_high) <<< 6) + 28'(qi_low) + 28'sd512;
    conj_product <= conj_partial;
  end

  // Complex sum and rounding, a conjugated coefficient flips the Q products
  logic signed [28:0]  sum_i;
  logic signed [28:0]  sum_q;
  logic signed [18:0]  round_i;
  logic signed [18:0]  round_q;

  always_comb begin
    if (conj_product) begin
      sum_i = 29'(product_ii) + 29'(product_qq);
      sum_q = 29'(product_qi) - 29'(product_iq);
    end else begin
      sum_i = 29'(product_ii) - 29'(product_qq);
      sum_q = 29'(product_qi) + 29'(product_iq);
    end
  end

  always_ff @(posedge clk) begin
    round_i <= 19'(sum_i >>> 10);
    round_q <= 19'(sum_q >>> 10);
  end

  // Subtract and saturate
  logic signed [19:0]  difference_i;
  logic signed [19:0]  difference_q;
  logic                overflow_i;
  logic                overflow_q;

  assign difference_i = 20'(signed'(sample[15:0])) - 20'(round_i);
  assign difference_q = 20'(signed'(sample[31:16])) - 20'(round_q);
  assign overflow_i = difference_i[19:15] != {5{difference_i[19]}};
  assign overflow_q = difference_q[19:15] != {5{difference_q[19]}};
  assign result[15:0] = overflow_i ? {difference_i[19], {15{!difference_i[19]}}} : difference_i[15:0];
  assign result[31:16] = overflow_q ? {difference_q[19], {15{!difference_q[19]}}} : difference_q[15:0];

endmodule
