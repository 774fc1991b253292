// Hazard probes bound into the design

module gannet_cfr_probe (
  input  logic       clk,
  input  logic       stall,
  input  logic [3:0] table_enable,
  input  logic [3:0] table_write,
  input  logic       refill_write,
  input  logic       refill_grant
);

  longint stall_table1_writes = 0;
  longint refill_waits = 0;

  // Count on the clock edge, from the values before it
  always @(posedge clk) begin
    if (stall === 1'b1 && table_enable[1] === 1'b1 && table_write[1] === 1'b1)
      stall_table1_writes++;
    if (refill_write === 1'b1 && refill_grant === 1'b0)
      refill_waits++;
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
  end

endmodule

bind gannet_cfr gannet_cfr_probe u_probe (
  .clk          (clk),
  .stall        (u_engine.stall),
  .table_enable (u_pulse_tables.macro_enable),
  .table_write  (u_pulse_tables.macro_write),
  .refill_write (u_symbol_buffers.refill_write),
  .refill_grant (u_symbol_buffers.refill_grant)
);
