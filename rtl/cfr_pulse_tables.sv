// Pulse tables

module cfr_pulse_tables (
  input  logic              clk,
  input  logic              scan_en,

  // Host access from the register file
  input  logic              table_request,     // held until table_done, dropping it abandons the access
  input  logic              table_write,
  input  logic [1:0]        table_select,
  input  logic [7:0]        table_word,
  input  logic [1:0]        table_lane,
  input  logic [23:0]       table_wdata,
  output logic              table_done,
  output logic [23:0]       table_rdata,

  // Table centre registers
  input  logic              center_write,
  input  logic [1:0]        center_select,
  input  logic [11:0]       center_wdata,
  output logic [4*12-1:0]   centers,           // centre t in [12t+11:12t]

  // Engine read port
  input  logic              engine_busy,
  input  logic              tab_enable,
  input  logic [7:0]        tab_addr,
  input  logic [1:0]        table_in_use,
  output logic [127:0]      tab_rdata,
  output logic [11:0]       tab_center
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    RESPOND,
    WRITE_BACK
  } state_t;

  state_t             state;
  logic               host_blocked;
  logic               host_read;
  logic               host_update;
  logic [95:0]        word_hold;
  logic [127:0]       write_word;
  logic [3:0]         engine_owner;
  logic [3:0]         macro_enable;
  logic [3:0]         macro_write;
  logic [3:0][7:0]    macro_addr;
  logic [3:0][127:0]  macro_rdata;
  logic [3:0][11:0]   center_values;
  logic [11:0]        center_snapshot;
  logic               busy_delayed;
  logic               busy_rise;

  // Keep the host off the table in use
  assign host_blocked = engine_busy & (table_in_use == table_select);
  assign host_read = table_request & ~host_blocked & (state == IDLE);
  assign host_update = table_request & ~host_blocked & (state == WRITE_BACK);
  assign table_done = table_request & ((state == RESPOND) | host_update);

  // Read, then write back with one lane replaced. A dropped request returns the state to idle, which also sets it after reset.
  always_ff @(posedge clk) begin
    if (!table_request) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (host_read) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          state <= table_write ? WRITE_BACK : RESPOND;
        end

        RESPOND: begin
          state <= IDLE;
        end

        default: begin
          if (host_update) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the word read
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      word_hold <= macro_rdata[table_select][95:0];
    end
  end

  // Merge the new coefficient, upper bits written as zero
  always_comb begin
    write_word[127:96] = '0;
    for (int lane = 0; lane < 4; lane++) begin
      write_word[24*lane +: 24] = (table_lane == 2'(lane)) ? table_wdata : word_hold[24*lane +: 24];
    end
  end

  // Select the lane read
  always_comb begin
    table_rdata = word_hold[23:0];
    for (int lane = 1; lane < 4; lane++) begin
      if (table_lane == 2'(lane)) begin
        table_rdata = word_hold[24*lane +: 24];
      end
    end
  end

  // Select the macro ports, the stall reaches only the enable
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      engine_owner[t] = engine_busy & (table_in_use == 2'(t));
      macro_enable[t] = (engine_owner[t] & tab_enable) | ((host_read | host_update) & (table_select == 2'(t)));
      macro_write[t] = host_update & (table_select == 2'(t));
      macro_addr[t] = engine_owner[t] ? tab_addr : table_word;
    end
  end

  cfr_sram_256x128 u_table0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[0]),
    .write       (macro_write[0]),
    .addr        (macro_addr[0]),
    .wdata       (write_word),
    .rdata       (macro_rdata[0])
  );

  cfr_sram_256x128 u_table1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[1]),
    .write       (macro_write[1]),
    .addr        (macro_addr[1]),
    .wdata       (write_word),
    .rdata       (macro_rdata[1])
  );

  cfr_sram_256x128 u_table2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[2]),
    .write       (macro_write[2]),
    .addr        (macro_addr[2]),
    .wdata       (write_word),
    .rdata       (macro_rdata[2])
  );

  cfr_sram_256x128 u_table3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable[3]),
    .write       (macro_write[3]),
    .addr        (macro_addr[3]),
    .wdata       (write_word),
    .rdata       (macro_rdata[3])
  );

  assign tab_rdata = macro_rdata[table_in_use];

  // Write the centre registers
  always_ff @(posedge clk) begin
    if (center_write) begin
      center_values[center_select] <= center_wdata;
    end
  end

  assign centers = center_values;

  // Hold the centre of the table in use from the first busy cycle, so a host write applies from the next symbol
  always_ff @(posedge clk) begin
    busy_delayed <= engine_busy;
  end

  assign busy_rise = engine_busy & ~busy_delayed;

  always_ff @(posedge clk) begin
    if (busy_rise) begin
      center_snapshot <= center_values[table_in_use];
    end
  end

  assign tab_center = busy_rise ? center_values[table_in_use] : center_snapshot;

endmodule
