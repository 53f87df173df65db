// Suhail-FSP free-space boundary polygonizer
module fsp
  import fsp_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // mask port
  input  logic         mask_valid,
  output logic         mask_ready,
  input  logic [127:0] mask_labels,
  input  logic [3:0]   mask_camera,
  input  logic         mask_sof,
  input  logic         mask_eor,

  // polygon stream
  output logic         poly_tvalid,
  input  logic         poly_tready,
  output logic [63:0]  poly_tdata,
  output logic         poly_tlast,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // JTAG
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  localparam int MACROS = 3 * LANES;

  logic core_rst;
  logic apb_rst;

  // reset synchronizers
  fsp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  fsp_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // APB registers and configuration crossing
  config_t config_word;
  logic    config_valid;
  status_t status_word;

  fsp_apb_regs u_apb_regs (
    .apb_clk      (apb_clk),
    .apb_rst      (apb_rst),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .pstrb        (apb_pstrb),
    .pprot        (apb_pprot),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .config_word  (config_word),
    .config_valid (config_valid),
    .status_word  (status_word)
  );

  // test control
  logic              bist_start;
  logic              bist_request;
  logic              bist_active;
  logic              bist_quiet;
  logic              bist_clear_lanes;
  logic              bist_egress_hold;
  logic              egress_frame_begun;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic              bist_mem_req;
  logic              bist_mem_we;
  logic [10:0]       bist_mem_addr;
  logic              bist_mem_data;
  logic              bist_mem_compare;
  logic              bist_mem_clear;

  fsp_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  fsp_bist u_bist (
    .clk           (core_clk),
    .rst           (core_rst),
    .start         (bist_start),
    .request       (bist_request),
    .quiet         (bist_quiet),
    .active        (bist_active),
    .clear_lanes   (bist_clear_lanes),
    .egress_hold   (bist_egress_hold),
    .frame_begun   (egress_frame_begun),
    .done          (bist_done),
    .mem_req       (bist_mem_req),
    .mem_we        (bist_mem_we),
    .mem_addr      (bist_mem_addr),
    .mem_data      (bist_mem_data),
    .mem_compare   (bist_mem_compare),
    .mem_clear     (bist_mem_clear)
  );

  // ingress
  dispatch_t             dispatch      [LANES];
  logic [LANES-1:0]      dispatch_valid;
  logic [LANES-1:0]      lane_credit;
  logic [LANES-1:0]      lane_done;
  logic                  bind_valid;
  logic [LANE_BITS-1:0]  bind_lane;
  logic                  order_front_valid;
  logic [LANE_BITS-1:0]  order_front_lane;
  logic                  egress_idle;
  logic [LANES-1:0]      lane_overflow;

  fsp_ingress u_ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .mask_valid        (mask_valid),
    .mask_ready        (mask_ready),
    .mask_labels       (mask_labels),
    .mask_camera       (mask_camera),
    .mask_sof          (mask_sof),
    .mask_eor          (mask_eor),
    .config_word       (config_word),
    .config_valid      (config_valid),
    .bist_request      (bist_request),
    .bist_active       (bist_active),
    .bist_clear_lanes  (bist_clear_lanes),
    .bist_quiet        (bist_quiet),
    .dispatch          (dispatch),
    .dispatch_valid    (dispatch_valid),
    .lane_credit       (lane_credit),
    .lane_done         (lane_done),
    .lane_overflow     (lane_overflow),
    .bind_valid        (bind_valid),
    .bind_lane         (bind_lane),
    .order_front_valid (order_front_valid),
    .order_front_lane  (order_front_lane),
    .egress_idle       (egress_idle),
    .status_word       (status_word)
  );

  // tracer lanes
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0] lane_out_ready;
  logic [63:0]      lane_out_data [LANES];
  logic [LANES-1:0] lane_out_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fsp_lane u_lane (
      .clk              (core_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .clear            (bist_clear_lanes),
      .dispatch         (dispatch[lane]),
      .dispatch_valid   (dispatch_valid[lane]),
      .credit           (lane_credit[lane]),
      .done             (lane_done[lane]),
      .overflow         (lane_overflow[lane]),
      .out_valid        (lane_out_valid[lane]),
      .out_ready        (lane_out_ready[lane]),
      .out_data         (lane_out_data[lane]),
      .out_last         (lane_out_last[lane]),
      .bist_active      (bist_active),
      .bist_req         (bist_mem_req),
      .bist_we          (bist_mem_we),
      .bist_addr        (bist_mem_addr),
      .bist_data        (bist_mem_data),
      .bist_compare     (bist_mem_compare),
      .bist_clear       (bist_mem_clear),
      .bist_fail        (bist_fail[3*lane +: 3])
    );
  end

  // egress
  fsp_egress u_egress (
    .clk               (core_clk),
    .rst               (core_rst),
    .clear             (bist_clear_lanes),
    .hold              (bist_egress_hold),
    .frame_begun       (egress_frame_begun),
    .bind_valid        (bind_valid),
    .bind_lane         (bind_lane),
    .order_front_valid (order_front_valid),
    .order_front_lane  (order_front_lane),
    .lane_valid        (lane_out_valid),
    .lane_ready        (lane_out_ready),
    .lane_data         (lane_out_data),
    .lane_last         (lane_out_last),
    .idle              (egress_idle),
    .poly_tvalid       (poly_tvalid),
    .poly_tready       (poly_tready),
    .poly_tdata        (poly_tdata),
    .poly_tlast        (poly_tlast)
  );

  // scan outputs until chains are stitched
  assign scan_out = '0;

endmodule
