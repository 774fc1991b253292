// APB front end

module cfr_apb_slave (
  input  logic        pclk,
  input  logic        rst_pclk_apb,      // presetn, pclk copy
  input  logic        rst_pclk_core,     // rst_n, pclk copy

  // APB
  input  logic        psel,
  input  logic        penable,           // unused, every transfer starts in its setup phase
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to the clk domain
  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_wdata,

  // Response from the clk domain
  input  logic        host_acknowledge,
  input  logic        host_error,        // stable while acknowledge is high
  input  logic [31:0] host_rdata         // stable while acknowledge is high
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ABANDONED
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic [1:0]  core_hold;
  logic        core_blocked;
  logic        launch;
  logic        complete;
  logic        abandon;
  logic        refuse;

  cfr_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (host_acknowledge),
    .q   (acknowledge_sync)
  );

  // Stretch the core reset by two edges
  always_ff @(posedge pclk) begin
    if (rst_pclk_core) begin
      core_hold <= 2'b11;
    end else begin
      core_hold <= {core_hold[0], 1'b0};
    end
  end

  assign core_blocked = rst_pclk_core | core_hold[1];

  // Decide the transfer, a new request waits for the last acknowledge to fall
  assign launch = (state == IDLE) & psel & ~pready & ~core_blocked & ~acknowledge_sync;
  assign complete = (state == REQUEST) & acknowledge_sync;
  assign abandon = (state == REQUEST) & ~acknowledge_sync & core_blocked;
  assign refuse = (state != REQUEST) & psel & ~pready & core_blocked;

  // Run the handshake and respond
  always_ff @(posedge pclk) begin
    if (rst_pclk_apb) begin
      state <= IDLE;
      host_request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= complete | abandon | refuse;
      pslverr <= (complete & host_error) | abandon | refuse;

      case (state)
        IDLE: begin
          if (launch) begin
            host_request <= 1'b1;
            state <= REQUEST;
          end
        end

        // Keep an abandoned request up until acknowledged, because the clk side may still use the held address and data
        REQUEST: begin
          if (complete) begin
            host_request <= 1'b0;
            state <= IDLE;
          end else if (abandon) begin
            state <= ABANDONED;
          end
        end

        default: begin
          if (acknowledge_sync) begin
            host_request <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the transfer
  always_ff @(posedge pclk) begin
    if (launch) begin
      host_write <= pwrite;
      host_address <= paddr;
      host_wdata <= pwdata;
    end
  end

  // Return read data
  always_ff @(posedge pclk) begin
    if (complete) begin
      prdata <= host_rdata;
    end else if (abandon | refuse) begin
      prdata <= '0;
    end
  end

endmodule
