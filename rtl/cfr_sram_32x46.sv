// Single-port SRAM, 32 words of 46 bits

module cfr_sram_32x46 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [4:0]   addr,
  input  logic [45:0]  wdata,
  output logic [45:0]  rdata
);

  logic macro_clk;

  // Clock the macro only in a cycle with an access, so read data holds between accesses
  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
