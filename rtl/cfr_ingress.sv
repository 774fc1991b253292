// Ingress packing and refill

module cfr_ingress (
  input  logic         clk,
  input  logic         rst,

  // Body samples from the framer
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [10:0]  sample_index,
  input  logic         sample_buffer,
  input  logic         sample_last,
  input  logic [15:0]  symbol_release,
  input  logic         symbol_cp_long,
  input  logic         symbol_unprocessed,
  input  logic [7:0]   symbol_number,

  // Posted refill write
  output logic         refill_write,
  output logic         refill_buffer,
  output logic         refill_macro,
  output logic [7:0]   refill_addr,
  output logic [127:0] refill_wdata,
  input  logic         refill_grant,

  // Complete symbol, once its last word is in the buffer
  output logic         complete_valid,
  output logic [15:0]  complete_release,
  output logic         complete_cp_long,
  output logic         complete_buffer,
  output logic         complete_unprocessed,
  output logic [7:0]   complete_number
);

  logic [95:0]  lanes;
  logic         word_ready;
  logic         hold_last;
  logic [15:0]  hold_release;
  logic         hold_cp_long;
  logic         hold_unprocessed;
  logic [7:0]   hold_number;

  assign word_ready = sample_valid & (sample_index[1:0] == 2'd3);

  // Collect lanes 0 to 2
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (sample_valid & (sample_index[1:0] == 2'(lane))) begin
        lanes[32*lane +: 32] <= sample_data;
      end
    end
  end

  // Post the full word in the holding register. A drain read of the same macro delays the write by one cycle
  // only, because the drain reads a given macro at most once in eight beats, and the next word is four beats away.
  // The drain always reads a word before the refill overwrites it. Symbol k drains word w at beat
  // B(k) + D + CP(k) + 4w, and the next symbol in the same buffer, cut or not, starts no earlier than
  // B(k) + S(k) + 2192 and writes word w no earlier than its beat CP + 4w + 3, with CP at least 144. The write
  // therefore trails the read by at least S(k) + 2192 + 147 - D - CP(k) = 131 beats, against a few cycles of
  // pipeline on either side.
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_write <= 1'b0;
    end else if (word_ready) begin
      refill_write <= 1'b1;
    end else if (refill_grant) begin
      refill_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      refill_wdata <= {sample_data, lanes};
      refill_buffer <= sample_buffer;
      refill_macro <= sample_index[2];
      refill_addr <= sample_index[10:3];
      hold_last <= sample_last;
      hold_release <= symbol_release;
      hold_cp_long <= symbol_cp_long;
      hold_unprocessed <= symbol_unprocessed;
      hold_number <= symbol_number;
    end
  end

  // Announce the symbol after its last word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= refill_write & refill_grant & hold_last;
    end
  end

  always_ff @(posedge clk) begin
    complete_release <= hold_release;
    complete_cp_long <= hold_cp_long;
    complete_buffer <= refill_buffer;
    complete_unprocessed <= hold_unprocessed;
    complete_number <= hold_number;
  end

  // Check that a posted word is written before the next one replaces it
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_ready && refill_write && !refill_grant))
        else $error("refill word replaced before its write");
    end
  end

endmodule
