// Gannet-CFR top level

`ifndef GANNET_LANES
`define GANNET_LANES 4
`endif

module gannet_cfr #(
  parameter int LANES = `GANNET_LANES
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Ingress stream and frame timer
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        sym_strobe,
  input  logic [7:0]  sym_num,

  // Egress stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Refuse lane counts that do not divide the four-sample word
  if ((LANES != 2) && (LANES != 4)) begin : g_lanes_check
    $error("gannet_cfr: LANES must be 2 or 4, not %0d", LANES);
  end

  // Resets
  logic               rst_clk_core;
  logic               rst_clk_apb;
  logic               rst_pclk_core;
  logic               rst_pclk_apb;

  // Host request and response
  logic               host_request;
  logic               host_write;
  logic [15:0]        host_address;
  logic [31:0]        host_wdata;
  logic               host_acknowledge;
  logic               host_error;
  logic [31:0]        host_rdata;

  // Configuration and status
  logic [2:0]         cfg_iterations;
  logic [4*16-1:0]    cfg_thresholds;
  logic [6:0]         cfg_window;
  logic [1:0]         schedule_table;
  logic               schedule_bypass;
  logic               framed;
  logic [1:0]         framing_error;
  logic               dropped_peak;
  logic [16:0]        symbol_cycles;
  logic [15:0]        stall_cycles;
  logic [23:0]        symbol_peaks;

  // Pulse tables
  logic               table_request;
  logic               table_write;
  logic [1:0]         table_select;
  logic [7:0]         table_word;
  logic [1:0]         table_lane;
  logic [23:0]        table_wdata;
  logic               table_done;
  logic [23:0]        table_rdata;
  logic               center_write;
  logic [1:0]         center_select;
  logic [11:0]        center_wdata;
  logic [4*12-1:0]    centers;
  logic               tab_enable;
  logic [7:0]         tab_addr;
  logic [1:0]         table_in_use;
  logic [127:0]       tab_rdata;
  logic [11:0]        tab_center;

  // Framer outputs
  logic               beat_pending;
  logic [15:0]        beat_number;
  logic               beat_done;
  logic               release_valid;
  logic [15:0]        release_beat;
  logic               sample_valid;
  logic [31:0]        sample_data;
  logic [10:0]        sample_index;
  logic               sample_buffer;
  logic               sample_last;
  logic [15:0]        symbol_release;
  logic               symbol_cp_long;
  logic               symbol_unprocessed;
  logic [7:0]         symbol_number;

  // Packer outputs
  logic               refill_write;
  logic               refill_buffer;
  logic               refill_macro;
  logic [7:0]         refill_addr;
  logic [127:0]       refill_wdata;
  logic               refill_grant;
  logic               complete_valid;
  logic [15:0]        complete_release;
  logic               complete_cp_long;
  logic               complete_buffer;
  logic               complete_unprocessed;
  logic [7:0]         complete_number;

  // Egress and engine handshake
  logic               engine_start;
  logic               start_buffer;
  logic               start_unprocessed;
  logic [7:0]         start_number;
  logic               engine_busy;
  logic               engine_done;
  logic               drain_read;
  logic               drain_buffer;
  logic               drain_macro;
  logic [7:0]         drain_addr;
  logic [127:0]       drain_rdata;

  // Engine buffer port
  logic               buffer_owned;
  logic               owned_buffer;
  logic [1:0]         buf_enable;
  logic [1:0]         buf_write;
  logic [1:0][7:0]    buf_addr;
  logic [1:0][127:0]  buf_wdata;
  logic [1:0][127:0]  buf_rdata;

  // Synchronise each reset into each domain it acts in
  cfr_reset_sync u_reset_core_clk (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .rst           (rst_clk_core)
  );

  cfr_reset_sync u_reset_core_pclk (
    .clk           (pclk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .rst           (rst_pclk_core)
  );

  cfr_reset_sync u_reset_apb_pclk (
    .clk           (pclk),
    .reset_n_async (presetn),
    .test_mode     (test_mode),
    .rst           (rst_pclk_apb)
  );

  cfr_reset_sync u_reset_apb_clk (
    .clk           (clk),
    .reset_n_async (presetn),
    .test_mode     (test_mode),
    .rst           (rst_clk_apb)
  );

  // Host access
  cfr_apb_slave u_apb_slave (
    .pclk             (pclk),
    .rst_pclk_apb     (rst_pclk_apb),
    .rst_pclk_core    (rst_pclk_core),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_acknowledge (host_acknowledge),
    .host_error       (host_error),
    .host_rdata       (host_rdata)
  );

  cfr_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk              (clk),
    .rst_clk_core     (rst_clk_core),
    .rst_clk_apb      (rst_clk_apb),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_acknowledge (host_acknowledge),
    .host_error       (host_error),
    .host_rdata       (host_rdata),
    .cfg_iterations   (cfg_iterations),
    .cfg_thresholds   (cfg_thresholds),
    .cfg_window       (cfg_window),
    .schedule_index   (start_number),
    .schedule_table   (schedule_table),
    .schedule_bypass  (schedule_bypass),
    .engine_busy      (engine_busy),
    .framed           (framed),
    .framing_error    (framing_error),
    .dropped_peak     (dropped_peak),
    .symbol_cycles    (symbol_cycles),
    .stall_cycles     (stall_cycles),
    .symbol_peaks     (symbol_peaks),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_word       (table_word),
    .table_lane       (table_lane),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .center_write     (center_write),
    .center_select    (center_select),
    .center_wdata     (center_wdata),
    .centers          (centers)
  );

  cfr_pulse_tables u_pulse_tables (
    .clk           (clk),
    .scan_en       (scan_en),
    .table_request (table_request),
    .table_write   (table_write),
    .table_select  (table_select),
    .table_word    (table_word),
    .table_lane    (table_lane),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .center_write  (center_write),
    .center_select (center_select),
    .center_wdata  (center_wdata),
    .centers       (centers),
    .engine_busy   (engine_busy),
    .tab_enable    (tab_enable),
    .tab_addr      (tab_addr),
    .table_in_use  (table_in_use),
    .tab_rdata     (tab_rdata),
    .tab_center    (tab_center)
  );

  // Stream side
  cfr_framer u_framer (
    .clk                (clk),
    .rst                (rst_clk_core),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .sym_strobe         (sym_strobe),
    .sym_num            (sym_num),
    .beat_pending       (beat_pending),
    .beat_number        (beat_number),
    .beat_done          (beat_done),
    .release_valid      (release_valid),
    .release_beat       (release_beat),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_index       (sample_index),
    .sample_buffer      (sample_buffer),
    .sample_last        (sample_last),
    .symbol_release     (symbol_release),
    .symbol_cp_long     (symbol_cp_long),
    .symbol_unprocessed (symbol_unprocessed),
    .symbol_number      (symbol_number),
    .framed             (framed),
    .framing_error      (framing_error)
  );

  cfr_ingress u_ingress (
    .clk                  (clk),
    .rst                  (rst_clk_core),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .sample_index         (sample_index),
    .sample_buffer        (sample_buffer),
    .sample_last          (sample_last),
    .symbol_release       (symbol_release),
    .symbol_cp_long       (symbol_cp_long),
    .symbol_unprocessed   (symbol_unprocessed),
    .symbol_number        (symbol_number),
    .refill_write         (refill_write),
    .refill_buffer        (refill_buffer),
    .refill_macro         (refill_macro),
    .refill_addr          (refill_addr),
    .refill_wdata         (refill_wdata),
    .refill_grant         (refill_grant),
    .complete_valid       (complete_valid),
    .complete_release     (complete_release),
    .complete_cp_long     (complete_cp_long),
    .complete_buffer      (complete_buffer),
    .complete_unprocessed (complete_unprocessed),
    .complete_number      (complete_number)
  );

  cfr_egress u_egress (
    .clk                  (clk),
    .rst                  (rst_clk_core),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .beat_pending         (beat_pending),
    .beat_number          (beat_number),
    .beat_done            (beat_done),
    .release_valid        (release_valid),
    .release_beat         (release_beat),
    .complete_valid       (complete_valid),
    .complete_release     (complete_release),
    .complete_cp_long     (complete_cp_long),
    .complete_buffer      (complete_buffer),
    .complete_unprocessed (complete_unprocessed),
    .complete_number      (complete_number),
    .engine_start         (engine_start),
    .start_buffer         (start_buffer),
    .start_unprocessed    (start_unprocessed),
    .start_number         (start_number),
    .engine_done          (engine_done),
    .drain_read           (drain_read),
    .drain_buffer         (drain_buffer),
    .drain_macro          (drain_macro),
    .drain_addr           (drain_addr),
    .drain_rdata          (drain_rdata),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready)
  );

  cfr_symbol_buffers u_symbol_buffers (
    .clk           (clk),
    .scan_en       (scan_en),
    .engine_owned  (buffer_owned),
    .engine_buffer (owned_buffer),
    .engine_enable (buf_enable),
    .engine_write  (buf_write),
    .engine_addr   (buf_addr),
    .engine_wdata  (buf_wdata),
    .engine_rdata  (buf_rdata),
    .drain_read    (drain_read),
    .drain_buffer  (drain_buffer),
    .drain_macro   (drain_macro),
    .drain_addr    (drain_addr),
    .drain_rdata   (drain_rdata),
    .refill_write  (refill_write),
    .refill_buffer (refill_buffer),
    .refill_macro  (refill_macro),
    .refill_addr   (refill_addr),
    .refill_wdata  (refill_wdata),
    .refill_grant  (refill_grant)
  );

  // Engine
  cfr_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk               (clk),
    .rst               (rst_clk_core),
    .scan_en           (scan_en),
    .start             (engine_start),
    .start_buffer      (start_buffer),
    .start_unprocessed (start_unprocessed),
    .cfg_iterations    (cfg_iterations),
    .cfg_thresholds    (cfg_thresholds),
    .cfg_window        (cfg_window),
    .cfg_table         (schedule_table),
    .cfg_bypass        (schedule_bypass),
    .busy              (engine_busy),
    .done              (engine_done),
    .buffer_owned      (buffer_owned),
    .owned_buffer      (owned_buffer),
    .buf_enable        (buf_enable),
    .buf_write         (buf_write),
    .buf_addr          (buf_addr),
    .buf_wdata         (buf_wdata),
    .buf_rdata         (buf_rdata),
    .tab_enable        (tab_enable),
    .tab_addr          (tab_addr),
    .table_in_use      (table_in_use),
    .tab_rdata         (tab_rdata),
    .tab_center        (tab_center),
    .dropped_peak      (dropped_peak),
    .symbol_cycles     (symbol_cycles),
    .stall_cycles      (stall_cycles),
    .symbol_peaks      (symbol_peaks)
  );

  // Tie off the scan outputs, the chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
