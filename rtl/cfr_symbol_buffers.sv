// Symbol buffers A and B

module cfr_symbol_buffers (
  input  logic                  clk,
  input  logic                  scan_en,

  // Engine port of the owned buffer, per macro (0 = even words, 1 = odd words)
  input  logic                  engine_owned,
  input  logic                  engine_buffer,
  input  logic [1:0]            engine_enable,
  input  logic [1:0]            engine_write,
  input  logic [1:0][7:0]       engine_addr,
  input  logic [1:0][127:0]     engine_wdata,
  output logic [1:0][127:0]     engine_rdata,

  // Drain read
  input  logic                  drain_read,
  input  logic                  drain_buffer,
  input  logic                  drain_macro,
  input  logic [7:0]            drain_addr,
  output logic [127:0]          drain_rdata,

  // Refill write
  input  logic                  refill_write,
  input  logic                  refill_buffer,
  input  logic                  refill_macro,
  input  logic [7:0]            refill_addr,
  input  logic [127:0]          refill_wdata,
  output logic                  refill_grant
);

  logic [1:0]             owner_engine;
  logic [1:0][1:0]        stream_drain;
  logic [1:0][1:0]        stream_refill;
  logic [1:0][1:0]        macro_enable;
  logic [1:0][1:0]        macro_write;
  logic [1:0][1:0][7:0]   macro_addr;
  logic [1:0][1:0][127:0] macro_wdata;
  logic [1:0][1:0][127:0] macro_rdata;
  logic                   drain_buffer_held;
  logic                   drain_macro_held;

  // Let the refill yield to a drain read of the same macro
  assign refill_grant = refill_write & ~(drain_read & (drain_buffer == refill_buffer) & (drain_macro == refill_macro));

  // Select each macro's port: the engine while it owns the buffer, else the stream
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      owner_engine[b] = engine_owned & (engine_buffer == 1'(b));
      for (int m = 0; m < 2; m++) begin
        stream_drain[b][m] = drain_read & (drain_buffer == 1'(b)) & (drain_macro == 1'(m));
        stream_refill[b][m] = refill_grant & (refill_buffer == 1'(b)) & (refill_macro == 1'(m));
        if (owner_engine[b]) begin
          macro_enable[b][m] = engine_enable[m];
          macro_write[b][m] = engine_write[m];
          macro_addr[b][m] = engine_addr[m];
          macro_wdata[b][m] = engine_wdata[m];
        end else begin
          macro_enable[b][m] = stream_drain[b][m] | stream_refill[b][m];
          macro_write[b][m] = stream_refill[b][m];
          macro_addr[b][m] = stream_drain[b][m] ? drain_addr : refill_addr;
          macro_wdata[b][m] = refill_wdata;
        end
      end
    end
  end

  // Place the macros
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 2; m++) begin : g_macro
      cfr_sram_256x128 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (macro_enable[b][m]),
        .write       (macro_write[b][m]),
        .addr        (macro_addr[b][m]),
        .wdata       (macro_wdata[b][m]),
        .rdata       (macro_rdata[b][m])
      );
    end
  end

  // Return read data
  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_buffer_held <= drain_buffer;
      drain_macro_held <= drain_macro;
    end
  end

  assign drain_rdata = macro_rdata[drain_buffer_held][drain_macro_held];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      engine_rdata[m] = macro_rdata[engine_buffer][m];
    end
  end

  // Check that the stream never reaches into the engine's buffer
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      assert ((owner_engine[b] & ((|stream_drain[b]) | (refill_write & (refill_buffer == 1'(b))))) !== 1'b1)
        else $error("stream access to symbol buffer %0d while the engine owns it", b);
    end
  end

endmodule
