// Hazard probes bound into the design

module gannet_cfr_probe (
  input  logic       clk,
  input  logic       stall,
  input  logic [6:0] engine_enable,
  input  logic [3:0] table_enable,
  input  logic [3:0] table_write,
  input  logic       refill_write,
  input  logic       refill_grant
);

  longint stall_table1_writes = 0;
  longint refill_waits = 0;
  longint stalled_enables = 0;

  // Count on the clock edge, from the values before it
  always @(posedge clk) begin
    if (stall === 1'b1 && table_enable[1] === 1'b1 && table_write[1] === 1'b1)
      stall_table1_writes++;
    if (refill_write === 1'b1 && refill_grant === 1'b0)
      refill_waits++;
    if (stall === 1'b1 && engine_enable !== 7'd0)
      stalled_enables++;
  end

  // Print a count and hold it to its +probe_min_NAME=N
  function automatic void report(input string name, input longint count);
    longint minimum;
    $display("PROBE %s %0d", name, count);
    if ($value$plusargs({"probe_min_", name, "=%d"}, minimum) && count < minimum) begin
      $display("BENCH FAIL probe %s counted %0d, fewer than the %0d asked for", name, count, minimum);
      $error("probe %s below its minimum", name);
    end
  endfunction

  final begin
    report("stall_table1_writes", stall_table1_writes);
    report("refill_waits", refill_waits);

    // Fail on any engine clock gate or macro enabled in a stalled cycle
    $display("PROBE stalled_enables %0d", stalled_enables);
    if (stalled_enables != 0) begin
      $display("BENCH FAIL probe stalled_enables counted %0d cycles with an engine clock or macro enabled in the stall",
               stalled_enables);
      $error("engine enabled in stalled cycles");
    end
  end

endmodule

bind gannet_cfr gannet_cfr_probe u_probe (
  .clk           (clk),
  .stall         (u_engine.stall),
  .engine_enable ({u_engine.buf_enable, u_engine.tab_enable, u_engine.sequencer_enable, u_engine.fetch_enable,
                   u_engine.sample_enable, u_engine.apply_enable}),
  .table_enable  (u_pulse_tables.macro_enable),
  .table_write   (u_pulse_tables.macro_write),
  .refill_write  (u_symbol_buffers.refill_write),
  .refill_grant  (u_symbol_buffers.refill_grant)
);
