// Scan against the grade's

module scan_compare;

  localparam int SCANS = 2000;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          iteration_start = 1'b0;
  logic [15:0]   threshold = '0;
  logic [6:0]    window = 7'd8;
  logic          scan_valid = 1'b0;
  logic [10:0]   scan_position = '0;
  logic [127:0]  scan_samples = '0;
  logic          scan_last = 1'b0;
  logic          grade_push;
  logic [10:0]   grade_position;
  logic [31:0]   grade_sample;
  logic          grade_finish;
  logic          push;
  logic [10:0]   position;
  logic [31:0]   sample;
  logic          finish;
  logic [15:0]   palette [8];
  int            errors = 0;
  int            pushes = 0;

  grade_scan u_grade (
    .clk             (clk),
    .rst             (rst),
    .iteration_start (iteration_start),
    .threshold       (threshold),
    .window          (window),
    .scan_valid      (scan_valid),
    .scan_position   (scan_position),
    .scan_samples    (scan_samples),
    .scan_last       (scan_last),
    .push_valid      (grade_push),
    .push_position   (grade_position),
    .push_sample     (grade_sample),
    .finish          (grade_finish)
  );

  cfr_scan u_scan (
    .clk             (clk),
    .rst             (rst),
    .iteration_start (iteration_start),
    .threshold       (threshold),
    .window          (window),
    .scan_valid      (scan_valid),
    .scan_position   (scan_position),
    .scan_samples    (scan_samples),
    .scan_last       (scan_last),
    .push_valid      (push),
    .push_position   (position),
    .push_sample     (sample),
    .finish          (finish)
  );

  // Draw extremes and repeated values often, so that ties between lanes and windows occur. Each scan also takes one
  // of five kinds of samples: any, tiny ones beside a tiny threshold, ones near the threshold, -32768 in both
  // halves beside a threshold whose square needs bit 31, and a shared I with small Q, whose squares differ in the
  // low half only.
  int kind;

  function automatic logic [15:0] draw16(input int half);
    case (kind)
      1: return 16'($signed($urandom % 9) - 4);
      2: return (half == 0) ? threshold + 16'($urandom % 3) - 16'd1 : 16'($urandom % 2);
      3: return ($urandom % 2) ? 16'h8000 : 16'($urandom);
      4: return (half == 0) ? palette[0] : 16'($urandom % 16);
      default: begin
        case ($urandom % 8)
          0: return 16'h8000;
          1: return 16'h7fff;
          2, 3: return palette[$urandom % 8];
          4: return 16'($urandom % 64);
          default: return 16'($urandom);
        endcase
      end
    endcase
  endfunction

  function automatic logic [15:0] draw_threshold();
    case (kind)
      1: return 16'($urandom % 4);
      3: return 16'(46341 + $urandom % 19000);
      default: return ($urandom % 4 == 0) ? 16'($urandom) : 16'($urandom % 4096);
    endcase
  endfunction

  task automatic step();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    if (!rst) begin
      if (push !== grade_push || finish !== grade_finish
          || (grade_push && (position !== grade_position || sample !== grade_sample))) begin
        errors++;
        if (errors <= 10) begin
          $display("scan-compare: at %0t grade %b %b %h %h release %b %b %h %h", $time, grade_push, grade_finish,
                   grade_position, grade_sample, push, finish, position, sample);
        end
      end
      pushes += grade_push;
    end
  endtask

  // With +anytime, starts and thresholds also come at random cycles inside a scan, which the sequencer never does
  bit anytime;

  always @(negedge clk) begin
    if (anytime && !rst && $urandom % 400 == 0) begin
      iteration_start <= 1'b1;
      threshold <= 16'($urandom % 4096);
    end else if (anytime) begin
      iteration_start <= 1'b0;
    end
  end

  // Each scan as the sequencer runs it: the start, the threshold a cycle later, the first word ten or more cycles
  // after the start, words with gaps, the last word, and idle cycles until the finish
  initial begin
    anytime = $test$plusargs("anytime");
    for (int index = 0; index < 8; index++) begin
      palette[index] = 16'($urandom);
    end
    repeat (3) step();
    rst = 1'b0;
    for (int scan = 0; scan < SCANS; scan++) begin
      kind = $urandom % 5;
      iteration_start = 1'b1;
      step();
      iteration_start = 1'b0;
      threshold = draw_threshold();
      if ($urandom % 4 == 0) begin
        window = 7'(1 + $urandom % 100);
      end
      repeat (9 + $urandom % 6) step();
      scan_position = '0;
      for (int word = 0; word < 1 + $urandom % 300; ) begin
        scan_valid = ($urandom % 4) != 0;
        for (int half = 0; half < 8; half++) begin
          scan_samples[16 * half +: 16] = draw16(half % 2);
        end
        step();
        if (scan_valid) begin
          word++;
          scan_position = scan_position + 11'd4;
        end
      end
      scan_valid = 1'b1;
      scan_last = 1'b1;
      step();
      scan_valid = 1'b0;
      scan_last = 1'b0;
      repeat (8 + $urandom % 10) step();
      if ($urandom % 20 == 0) begin
        for (int index = 0; index < 8; index++) begin
          palette[index] = 16'($urandom);
        end
      end
      if (scan % 500 == 0) begin
        $display("scan-compare: %0d scans, %0d peaks, %0d differences", scan, pushes, errors);
      end
    end
    if (errors) begin
      $error("scan-compare: %0d differences in %0d scans", errors, SCANS);
    end else begin
      $display("scan-compare: PASS, %0d scans with %0d peaks equal", SCANS, pushes);
    end
    $finish;
  end

endmodule
