// Peak list memory

module cfr_peak_list (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         iteration_start,
  input  logic         write_valid,
  input  logic [10:0]  write_position,
  input  logic [15:0]  write_scale_i,
  input  logic [15:0]  write_scale_q,
  output logic [5:0]   peaks_written,
  input  logic         list_read,
  input  logic [4:0]   list_index,
  output logic         list_valid,
  output logic [10:0]  list_position,
  output logic [15:0]  list_scale_i,
  output logic [15:0]  list_scale_q
);

  logic         read_issue;
  logic         read_pending;
  logic         memory_enable;
  logic [4:0]   memory_address;
  logic [45:0]  memory_write_data;
  logic [45:0]  memory_read_data;

  // Writes take the port first, a read waits for a free cycle
  assign read_issue = list_read && !list_valid && !read_pending && !write_valid;
  assign memory_enable = write_valid || read_issue;
  assign memory_address = write_valid ? peaks_written[4:0] : list_index;
  assign memory_write_data = {3'b000, write_position, write_scale_q, write_scale_i};

  cfr_sram_32x46 u_memory (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (memory_enable),
    .write       (write_valid),
    .addr        (memory_address),
    .wdata       (memory_write_data),
    .rdata       (memory_read_data)
  );

  // Write count and read handshake
  always_ff @(posedge clk) begin
    if (rst || iteration_start) begin
      peaks_written <= '0;
    end else if (write_valid) begin
      peaks_written <= peaks_written + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      list_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      list_valid <= list_read && (list_valid || read_pending);
    end
  end

  // Hold read data, a later write changes the macro output
  always_ff @(posedge clk) begin
    if (read_pending) begin
      list_position <= memory_read_data[42:32];
      list_scale_q <= memory_read_data[31:16];
      list_scale_i <= memory_read_data[15:0];
    end
  end

endmodule
