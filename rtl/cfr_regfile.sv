// Register file

module cfr_regfile
  import cfr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_clk_core,      // rst_n, clk copy
  input  logic              rst_clk_apb,       // presetn, clk copy

  // Request from the APB front end, held while host_request is high
  input  logic              host_request,
  input  logic              host_write,
  input  logic [15:0]       host_address,
  input  logic [31:0]       host_wdata,

  // Response to the APB front end
  output logic              host_acknowledge,
  output logic              host_error,
  output logic [31:0]       host_rdata,

  // Engine configuration
  output logic [2:0]        cfg_iterations,
  output logic [4*16-1:0]   cfg_thresholds,    // threshold i in [16i+15:16i]
  output logic [6:0]        cfg_window,

  // Schedule lookup
  input  logic [7:0]        schedule_index,    // symbol number
  output logic [1:0]        schedule_table,
  output logic              schedule_bypass,

  // Status and counters
  input  logic              engine_busy,
  input  logic              framed,
  input  logic [1:0]        framing_error,     // two event pulses, each counts one
  input  logic              dropped_peak,
  input  logic [16:0]       symbol_cycles,
  input  logic [15:0]       stall_cycles,
  input  logic [23:0]       symbol_peaks,      // iteration i in [6i+5:6i]

  // Pulse table access
  output logic              table_request,
  output logic              table_write,
  output logic [1:0]        table_select,
  output logic [7:0]        table_word,
  output logic [1:0]        table_lane,
  output logic [23:0]       table_wdata,
  input  logic              table_done,
  input  logic [23:0]       table_rdata,

  // Table centre registers
  output logic              center_write,
  output logic [1:0]        center_select,
  output logic [11:0]       center_wdata,
  input  logic [4*12-1:0]   centers            // centre t in [12t+11:12t]
);

  localparam logic [31:0] ITERATIONS_LIMIT = 32'(iterations_limit(LANES));

  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    DONE
  } state_t;

  state_t            state;
  logic              request_sync;
  logic              start;
  logic              aligned;
  logic              table_hit;
  logic              schedule_hit;
  logic [7:0]        schedule_entry;
  logic [2:0]        schedule_read;
  logic              mapped;
  logic              value_allowed;
  logic [31:0]       read_value;
  logic              register_error;
  logic              write_strobe;

  logic [2:0]        iterations;
  logic [6:0]        window;
  logic [3:0][15:0]  thresholds;
  logic              core_reset_flag;
  logic [15:0]       framing_errors;
  logic [15:0]       dropped_peaks;
  logic [1:0]        schedule_tables [SYMBOLS_PER_FRAME];
  logic              schedule_bypasses [SYMBOLS_PER_FRAME];
  logic [3:0][11:0]  center_values;

  logic [1:0]        framing_increment;
  logic [16:0]       framing_sum;
  logic [16:0]       dropped_sum;

  cfr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (host_request),
    .q   (request_sync)
  );

  // Decode the held address
  assign aligned = (host_address[1:0] == 2'b00);
  assign table_hit = aligned & (host_address[15:14] == 2'b10);
  assign schedule_entry = host_address[9:2];
  assign schedule_hit = aligned & (host_address[15:10] == 6'b000001) & (schedule_entry < 8'(SYMBOLS_PER_FRAME));
  assign center_values = centers;

  // Read the addressed schedule entry
  always_comb begin
    if (schedule_entry < 8'(SYMBOLS_PER_FRAME)) begin
      schedule_read = {schedule_bypasses[schedule_entry], schedule_tables[schedule_entry]};
    end else begin
      schedule_read = 3'd0;
    end
  end

  // Look up the read value, mapping and range
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    value_allowed = 1'b1;
    case (host_address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_ITERATIONS: begin
        read_value = {29'd0, iterations};
        value_allowed = (host_wdata <= ITERATIONS_LIMIT);
      end
      ADDR_WINDOW: begin
        read_value = {25'd0, window};
        value_allowed = (host_wdata >= 32'(WINDOW_MIN)) & (host_wdata <= 32'(WINDOW_MAX));
      end
      ADDR_LANES: begin
        read_value = 32'(LANES);
      end
      ADDR_THRESHOLD0,
      ADDR_THRESHOLD1,
      ADDR_THRESHOLD2,
      ADDR_THRESHOLD3: begin
        read_value = {16'd0, thresholds[host_address[3:2]]};
        value_allowed = (host_wdata[31:16] == 16'd0);
      end
      ADDR_STATUS: begin
        read_value = {29'd0, framed, engine_busy, core_reset_flag};
      end
      ADDR_FRAMING_ERRORS: begin
        read_value = {16'd0, framing_errors};
      end
      ADDR_DROPPED_PEAKS: begin
        read_value = {16'd0, dropped_peaks};
      end
      ADDR_SYMBOL_CYCLES: begin
        read_value = {15'd0, symbol_cycles};
      end
      ADDR_STALL_CYCLES: begin
        read_value = {16'd0, stall_cycles};
      end
      ADDR_SYMBOL_PEAKS: begin
        read_value = {2'd0, symbol_peaks[23:18], 2'd0, symbol_peaks[17:12], 2'd0, symbol_peaks[11:6], 2'd0, symbol_peaks[5:0]};
      end
      ADDR_TABLE_CENTER0,
      ADDR_TABLE_CENTER1,
      ADDR_TABLE_CENTER2,
      ADDR_TABLE_CENTER3: begin
        read_value = {20'd0, center_values[host_address[3:2]]};
      end
      default: begin
        if (schedule_hit) begin
          read_value = {23'd0, schedule_read[2], 6'd0, schedule_read[1:0]};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Form the access strobes
  assign start = (state == IDLE) & request_sync & ~rst_clk_apb;
  assign register_error = ~mapped | (host_write & ~value_allowed);
  assign write_strobe = start & ~rst_clk_core & ~table_hit & host_write & ~register_error;

  // Run the handshake
  always_ff @(posedge clk) begin
    if (rst_clk_apb) begin
      state <= IDLE;
      host_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            if (table_hit) begin
              state <= TABLE_WAIT;
            end else begin
              host_acknowledge <= 1'b1;
              state <= DONE;
            end
          end
        end

        TABLE_WAIT: begin
          if (table_done | rst_clk_core) begin
            host_acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        default: begin
          if (!request_sync) begin
            host_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the response
  always_ff @(posedge clk) begin
    if (start) begin
      host_error <= rst_clk_core | (~table_hit & register_error);
      host_rdata <= (rst_clk_core | table_hit | host_write) ? 32'd0 : read_value;
    end else if (state == TABLE_WAIT) begin
      host_error <= ~table_done;
      host_rdata <= (table_done & ~host_write) ? {8'd0, table_rdata} : 32'd0;
    end
  end

  // Request the table access, dropped at once under either reset so that a waiting write is abandoned whole
  assign table_request = (state == TABLE_WAIT) & ~rst_clk_core & ~rst_clk_apb;
  assign table_write = host_write;
  assign table_select = host_address[13:12];
  assign table_word = host_address[11:4];
  assign table_lane = host_address[3:2];
  assign table_wdata = host_wdata[23:0];

  // Write the centres
  assign center_write = write_strobe & (host_address[15:4] == ADDR_TABLE_CENTER0[15:4]);
  assign center_select = host_address[3:2];
  assign center_wdata = host_wdata[11:0];

  // Update configuration and status
  always_ff @(posedge clk) begin
    if (rst_clk_core) begin
      iterations <= 3'd0;
      window <= WINDOW_RESET;
      thresholds <= {4{THRESHOLD_RESET}};
      core_reset_flag <= 1'b1;
    end else if (write_strobe) begin
      case (host_address)
        ADDR_ITERATIONS: begin
          iterations <= host_wdata[2:0];
        end
        ADDR_WINDOW: begin
          window <= host_wdata[6:0];
        end
        ADDR_THRESHOLD0,
        ADDR_THRESHOLD1,
        ADDR_THRESHOLD2,
        ADDR_THRESHOLD3: begin
          thresholds[host_address[3:2]] <= host_wdata[15:0];
        end
        ADDR_STATUS: begin
          if (host_wdata[0]) begin
            core_reset_flag <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Update the schedule
  always_ff @(posedge clk) begin
    if (rst_clk_core) begin
      for (int s = 0; s < SYMBOLS_PER_FRAME; s++) begin
        schedule_tables[s] <= 2'd0;
        schedule_bypasses[s] <= 1'b0;
      end
    end else if (write_strobe & schedule_hit) begin
      schedule_tables[schedule_entry] <= host_wdata[1:0];
      schedule_bypasses[schedule_entry] <= host_wdata[8];
    end
  end

  // Count events with saturation. An event in the cycle of a clearing write still counts.
  assign framing_increment = {1'b0, framing_error[0]} + {1'b0, framing_error[1]};
  assign framing_sum = {1'b0, framing_errors} + {15'd0, framing_increment};
  assign dropped_sum = {1'b0, dropped_peaks} + {16'd0, dropped_peak};

  always_ff @(posedge clk) begin
    if (rst_clk_core) begin
      framing_errors <= 16'd0;
      dropped_peaks <= 16'd0;
    end else begin
      if (write_strobe & (host_address == ADDR_FRAMING_ERRORS)) begin
        framing_errors <= {14'd0, framing_increment};
      end else if (framing_sum[16]) begin
        framing_errors <= 16'hFFFF;
      end else begin
        framing_errors <= framing_sum[15:0];
      end

      if (write_strobe & (host_address == ADDR_DROPPED_PEAKS)) begin
        dropped_peaks <= {15'd0, dropped_peak};
      end else if (dropped_sum[16]) begin
        dropped_peaks <= 16'hFFFF;
      end else begin
        dropped_peaks <= dropped_sum[15:0];
      end
    end
  end

  // Look up the schedule, zero past the last symbol
  always_comb begin
    if (schedule_index < 8'(SYMBOLS_PER_FRAME)) begin
      schedule_table = schedule_tables[schedule_index];
      schedule_bypass = schedule_bypasses[schedule_index];
    end else begin
      schedule_table = 2'd0;
      schedule_bypass = 1'b0;
    end
  end

  // Drive the configuration
  assign cfg_iterations = iterations;
  assign cfg_thresholds = thresholds;
  assign cfg_window = window;

endmodule
