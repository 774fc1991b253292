// Peak scan lanes

module cfr_scan #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  iteration_start,
  input  logic [15:0]           threshold,
  input  logic [6:0]            window,
  input  logic                  scan_valid,
  input  logic [10:0]           scan_position,
  input  logic [LANES*32-1:0]   scan_samples,
  input  logic                  scan_last,
  output logic                  push_valid,
  output logic [10:0]           push_position,
  output logic [31:0]           push_sample,
  output logic                  finish
);

  localparam int LANE_BITS = $clog2(LANES);

  // Threshold square
  logic [15:0] threshold_high_square;
  logic [15:0] threshold_cross;
  logic [15:0] threshold_low_square;
  logic [31:0] threshold_square;

  always_ff @(posedge clk) begin
    threshold_high_square <= threshold[15:8] * threshold[15:8];
    threshold_cross <= threshold[15:8] * threshold[7:0];
    threshold_low_square <= threshold[7:0] * threshold[7:0];
    threshold_square <= {threshold_high_square, threshold_low_square} + {7'd0, threshold_cross, 9'd0};
  end

  // Input registers
  logic                 in_valid;
  logic                 in_last;
  logic [10:0]          in_position;
  logic [LANES*32-1:0]  in_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= scan_valid;
      in_last <= scan_valid & scan_last;
    end
  end

  always_ff @(posedge clk) begin
    in_position <= scan_position;
    in_samples <= scan_samples;
  end

  // Partial squares, byte halves of I and Q
  logic                 part_valid;
  logic                 part_last;
  logic [10:0]          part_position;
  logic [LANES*32-1:0]  part_samples;
  logic [15:0]          part_high_square [LANES][2];
  logic [16:0]          part_cross [LANES][2];
  logic [15:0]          part_low_square [LANES][2];

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_last <= 1'b0;
    end else begin
      part_valid <= in_valid;
      part_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    part_position <= in_position;
    part_samples <= in_samples;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int half = 0; half < 2; half++) begin
        part_high_square[lane][half] <= $signed(in_samples[32*lane+16*half+8 +: 8]) * $signed(in_samples[32*lane+16*half+8 +: 8]);
        part_cross[lane][half] <= $signed(in_samples[32*lane+16*half+8 +: 8]) * $signed({1'b0, in_samples[32*lane+16*half +: 8]});
        part_low_square[lane][half] <= in_samples[32*lane+16*half +: 8] * in_samples[32*lane+16*half +: 8];
      end
    end
  end

  // Sum to I^2 + Q^2
  logic signed [33:0]   square_sum [LANES];
  logic                 square_valid;
  logic                 square_last;
  logic [10:0]          square_position;
  logic [LANES*32-1:0]  square_samples;
  logic [31:0]          square [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      square_sum[lane] = $signed({2'b00, part_high_square[lane][0], part_low_square[lane][0]})
                       + $signed({2'b00, part_high_square[lane][1], part_low_square[lane][1]})
                       + (34'($signed(part_cross[lane][0])) <<< 9)
                       + (34'($signed(part_cross[lane][1])) <<< 9);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= part_valid;
      square_last <= part_last;
    end
  end

  always_ff @(posedge clk) begin
    square_position <= part_position;
    square_samples <= part_samples;
    for (int lane = 0; lane < LANES; lane++) begin
      square[lane] <= square_sum[lane][31:0];
    end
  end

  // Compare with threshold and between lanes
  logic                    compare_valid;
  logic                    compare_last;
  logic [10:0]             compare_position;
  logic [LANES*32-1:0]     compare_samples;
  logic [31:0]             compare_square [LANES];
  logic [LANES-1:0]        compare_over;
  logic [LANES-1:0][LANES-1:0] compare_greater;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_valid <= square_valid;
      compare_last <= square_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_position <= square_position;
    compare_samples <= square_samples;
    for (int lane = 0; lane < LANES; lane++) begin
      compare_square[lane] <= square[lane];
      compare_over[lane] <= square[lane] > threshold_square;
      for (int other = 0; other < LANES; other++) begin
        compare_greater[lane][other] <= square[lane] > square[other];
      end
    end
  end

  // Window state
  logic                  window_open;
  logic [6:0]            window_left;
  logic                  finish_pending;
  logic [31:0]           window_max;
  logic [10:0]           window_position;
  logic [31:0]           window_sample;

  // Lane membership of the open window and of a new one
  logic [LANES-1:0]      old_member;
  logic [LANES-1:0]      beats_max;
  logic [LANES-1:0]      old_winner;
  logic [LANES-1:0]      opening;
  logic [LANES-1:0]      new_start;
  logic [LANES-1:0]      new_member;
  logic [LANES-1:0]      new_winner;
  logic                  seen_open;
  logic                  old_close;
  logic                  old_defer;
  logic                  new_open;
  logic                  new_close;
  logic [6:0]            new_left;

  always_comb begin
    seen_open = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      old_member[lane] = window_open && (window_left > 7'(lane));
      beats_max[lane] = compare_square[lane] > window_max;
      opening[lane] = compare_valid && !old_member[lane] && compare_over[lane];
      new_start[lane] = opening[lane] && !seen_open;
      seen_open = seen_open | opening[lane];
      new_member[lane] = seen_open;
    end
    new_open = seen_open;

    // Earliest strict maximum among the members
    for (int lane = 0; lane < LANES; lane++) begin
      old_winner[lane] = old_member[lane] && beats_max[lane];
      new_winner[lane] = new_member[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          old_winner[lane] = old_winner[lane] && compare_greater[lane][other];
          new_winner[lane] = new_winner[lane] && (!new_member[other] || compare_greater[lane][other]);
        end
        if (other > lane) begin
          old_winner[lane] = old_winner[lane] && !(old_member[other] && compare_greater[other][lane]);
          new_winner[lane] = new_winner[lane] && !compare_greater[other][lane];
        end
      end
    end

    // Closing lanes, the one holding sample 2047 is closed a cycle later
    old_close = compare_valid && window_open && (window_left <= 7'(LANES));
    old_defer = compare_last && (window_left == 7'(LANES));
    new_left = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (new_start[lane]) begin
        new_left = window - 7'(LANES - lane);
      end
    end
    new_close = new_open && (new_left == 7'd0 || new_left[6]);
  end

  // Select winning samples
  logic [LANE_BITS-1:0]  old_lane;
  logic [LANE_BITS-1:0]  new_lane;
  logic [31:0]           old_pick_square;
  logic [31:0]           old_pick_sample;
  logic [31:0]           new_pick_square;
  logic [31:0]           new_pick_sample;
  logic                  old_update;
  logic [31:0]           old_max;
  logic [10:0]           old_position;
  logic [31:0]           old_sample;
  logic [10:0]           new_position;

  always_comb begin
    old_lane = '0;
    new_lane = '0;
    old_pick_square = '0;
    old_pick_sample = '0;
    new_pick_square = '0;
    new_pick_sample = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      old_lane = old_lane | ({LANE_BITS{old_winner[lane]}} & LANE_BITS'(lane));
      new_lane = new_lane | ({LANE_BITS{new_winner[lane]}} & LANE_BITS'(lane));
      old_pick_square = old_pick_square | ({32{old_winner[lane]}} & compare_square[lane]);
      old_pick_sample = old_pick_sample | ({32{old_winner[lane]}} & compare_samples[32*lane +: 32]);
      new_pick_square = new_pick_square | ({32{new_winner[lane]}} & compare_square[lane]);
      new_pick_sample = new_pick_sample | ({32{new_winner[lane]}} & compare_samples[32*lane +: 32]);
    end
    old_update = |old_winner;
    old_max = old_update ? old_pick_square : window_max;
    old_position = old_update ? {compare_position[10:LANE_BITS], old_lane} : window_position;
    old_sample = old_update ? old_pick_sample : window_sample;
    new_position = {compare_position[10:LANE_BITS], new_lane};
  end

  // Window control
  always_ff @(posedge clk) begin
    if (rst || iteration_start) begin
      window_open <= 1'b0;
      window_left <= '0;
      finish_pending <= 1'b0;
      finish <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      finish_pending <= compare_valid && compare_last;
      finish <= finish_pending;
      if (finish_pending) begin
        window_open <= 1'b0;
        push_valid <= window_open;
      end else begin
        push_valid <= (old_close && !old_defer) || (new_close && !compare_last);
        if (new_open) begin
          window_open <= !new_close || compare_last;
          window_left <= new_close ? 7'd0 : new_left;
        end else if (old_close) begin
          window_open <= old_defer;
          window_left <= '0;
        end else if (compare_valid && window_open) begin
          window_left <= window_left - 7'(LANES);
        end
      end
    end
  end

  // Window maximum and peak
  always_ff @(posedge clk) begin
    if (finish_pending) begin
      push_position <= window_position;
      push_sample <= window_sample;
    end else if (new_close) begin
      push_position <= new_position;
      push_sample <= new_pick_sample;
    end else begin
      push_position <= old_position;
      push_sample <= old_sample;
    end

    if (new_open) begin
      window_max <= new_pick_square;
      window_position <= new_position;
      window_sample <= new_pick_sample;
    end else if (compare_valid && window_open) begin
      window_max <= old_max;
      window_position <= old_position;
      window_sample <= old_sample;
    end
  end

endmodule
