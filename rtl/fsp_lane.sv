// One tracer lane: boundary registers, clock gate, tracing, point store, simplifier and lane egress.
// The boundary registers run on the free clock, so a dispatch reaches the lane even while its
// gate is closed. The gate opens for a bound frame, a dispatch in flight, reset, the BIST clear
// and the whole BIST run.
module fsp_lane
  import fsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,

  // dispatch from the ingress
  input  dispatch_t   dispatch,
  input  logic        dispatch_valid,
  output logic        credit,
  output logic        done,
  output logic        overflow,

  // lane output stream to the egress
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  // BIST broadcast
  input  logic        bist_active,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail
);

  // boundary registers
  dispatch_t dispatch_q;
  logic      dispatch_valid_q;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      dispatch_valid_q <= 1'b0;
    end else begin
      dispatch_valid_q <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      dispatch_q <= dispatch;
    end
  end

  // frame start and settings
  logic        frame_start;
  frame_info_t info;

  assign frame_start = dispatch_valid_q && (dispatch_q.kind == DISPATCH_BEAT) && dispatch_q.sof;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      info <= dispatch_q.info;
    end
  end

  // lane activity
  logic lane_active;
  logic unit_credit;
  logic unit_done;
  logic unit_overflow;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lane_active <= 1'b0;
    end else if (frame_start) begin
      lane_active <= 1'b1;
    end else if (unit_done) begin
      lane_active <= 1'b0;
    end
  end

  // lane clock gate
  logic gate_enable;
  logic lane_clk;
  logic lane_rst;

  assign gate_enable = lane_active || dispatch_valid_q || rst || clear || bist_active || bist_clear || bist_compare;

  // The BIST clear at the end of a run resets the lane's logic but not the macro wrappers,
  // whose fail flags must survive until the TAP has read them.
  assign lane_rst = rst || clear;

  fsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // pulses back to the ingress
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      credit <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
    end else begin
      credit <= unit_credit;
      done <= unit_done;
      overflow <= unit_overflow;
    end
  end

  // extractor
  logic        t_valid;
  logic        t_ready;
  logic [11:0] t_column;
  logic        t_rising;
  logic        t_row_end;
  logic        t_empty;
  logic        t_frame_end;
  logic        t_truncate;
  logic        frame_overflow;

  fsp_extractor u_extractor (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .frame_start (frame_start),
    .overflow    (frame_overflow),
    .info        (info),
    .in_valid    (dispatch_valid_q),
    .in_kind     (dispatch_q.kind),
    .in_mask     (dispatch_q.mask),
    .in_sof      (dispatch_q.sof),
    .in_eor      (dispatch_q.eor),
    .credit      (unit_credit),
    .t_valid     (t_valid),
    .t_ready     (t_ready),
    .t_column    (t_column),
    .t_rising    (t_rising),
    .t_row_end   (t_row_end),
    .t_empty     (t_empty),
    .t_frame_end (t_frame_end),
    .t_truncate  (t_truncate)
  );

  // linker with its chain-end table
  logic        tab_wr_en;
  logic [6:0]  tab_wr_addr;
  logic [63:0] tab_wr_data;
  logic        tab_rd_en;
  logic [6:0]  tab_rd_addr;
  logic [63:0] tab_rd_data;
  logic        pw_valid;
  logic [10:0] pw_addr;
  logic [38:0] pw_data;
  logic [6:0]  closed_count;
  logic [5:0]  ca_id;
  logic [10:0] ca_head;
  logic [5:0]  cb_id;
  logic [10:0] cb_head;
  logic        cb_hole;
  logic        cb_has_parent;
  logic [5:0]  cb_parent;
  logic        frame_end;
  logic        frame_truncated;

  fsp_linker u_linker (
    .clk             (lane_clk),
    .rst             (lane_rst),
    .frame_start     (frame_start),
    .info            (info),
    .t_valid         (t_valid),
    .t_ready         (t_ready),
    .t_column        (t_column),
    .t_rising        (t_rising),
    .t_row_end       (t_row_end),
    .t_empty         (t_empty),
    .t_frame_end     (t_frame_end),
    .t_truncate      (t_truncate),
    .tab_wr_en       (tab_wr_en),
    .tab_wr_addr     (tab_wr_addr),
    .tab_wr_data     (tab_wr_data),
    .tab_rd_en       (tab_rd_en),
    .tab_rd_addr     (tab_rd_addr),
    .tab_rd_data     (tab_rd_data),
    .pw_valid        (pw_valid),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data),
    .closed_count    (closed_count),
    .ca_id           (ca_id),
    .ca_head         (ca_head),
    .cb_id           (cb_id),
    .cb_head         (cb_head),
    .cb_hole         (cb_hole),
    .cb_has_parent   (cb_has_parent),
    .cb_parent       (cb_parent),
    .frame_end       (frame_end),
    .frame_overflow  (frame_overflow),
    .frame_truncated (frame_truncated),
    .overflow_pulse  (unit_overflow)
  );

  fsp_sram_128x64 u_chain_table (
    .clk          (lane_clk),
    .rst          (rst),
    .wr_en        (tab_wr_en),
    .wr_addr      (tab_wr_addr),
    .wr_data      (tab_wr_data),
    .rd_en        (tab_rd_en),
    .rd_addr      (tab_rd_addr),
    .rd_data      (tab_rd_data),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // point store
  logic        sp_req;
  logic        sp_we;
  logic [10:0] sp_addr;
  logic [38:0] sp_wdata;
  logic        sp_gnt;
  logic        ep_req;
  logic [10:0] ep_addr;
  logic        ep_gnt;
  logic        ep_rvalid;
  logic [38:0] point_rdata;
  logic        mem_req;
  logic        mem_we;
  logic [10:0] mem_addr;
  logic [38:0] mem_wdata;
  logic [38:0] mem_rdata;

  fsp_point_store u_point_store (
    .clk       (lane_clk),
    .rst       (lane_rst),
    .pw_valid  (pw_valid),
    .pw_addr   (pw_addr),
    .pw_data   (pw_data),
    .sp_req    (sp_req),
    .sp_we     (sp_we),
    .sp_addr   (sp_addr),
    .sp_wdata  (sp_wdata),
    .sp_gnt    (sp_gnt),
    .ep_req    (ep_req),
    .ep_addr   (ep_addr),
    .ep_gnt    (ep_gnt),
    .ep_rvalid (ep_rvalid),
    .rdata     (point_rdata),
    .mem_req   (mem_req),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  fsp_sram_2048x39 u_point_memory (
    .clk          (lane_clk),
    .rst          (rst),
    .req          (mem_req),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .rdata        (mem_rdata),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  // simplifier with its split stack
  logic        simplify_abort;
  logic        st_req;
  logic        st_we;
  logic [5:0]  st_addr;
  logic [27:0] st_wdata;
  logic [27:0] st_rdata;
  logic [6:0]  done_count;
  logic [11:0] first_kept;
  logic        simplify_idle;

  assign simplify_abort = frame_overflow || frame_truncated;

  fsp_simplifier u_simplifier (
    .clk          (lane_clk),
    .rst          (lane_rst),
    .info         (info),
    .closed_count (closed_count),
    .ca_id        (ca_id),
    .ca_head      (ca_head),
    .frame_start  (frame_start),
    .abort        (simplify_abort),
    .sp_req       (sp_req),
    .sp_we        (sp_we),
    .sp_addr      (sp_addr),
    .sp_wdata     (sp_wdata),
    .sp_gnt       (sp_gnt),
    .rdata        (point_rdata),
    .st_req       (st_req),
    .st_we        (st_we),
    .st_addr      (st_addr),
    .st_wdata     (st_wdata),
    .st_rdata     (st_rdata),
    .done_count   (done_count),
    .idle         (simplify_idle),
    .first_kept   (first_kept)
  );

  fsp_sram_64x28 u_split_stack (
    .clk          (lane_clk),
    .rst          (rst),
    .req          (st_req),
    .we           (st_we),
    .addr         (st_addr),
    .wdata        (st_wdata),
    .rdata        (st_rdata),
    .bist_active  (bist_active),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  // lane egress
  fsp_lane_egress u_lane_egress (
    .clk             (lane_clk),
    .rst             (lane_rst),
    .frame_start     (frame_start),
    .info            (info),
    .frame_end       (frame_end),
    .frame_overflow  (frame_overflow),
    .frame_truncated (frame_truncated),
    .closed_count    (closed_count),
    .done_count      (done_count),
    .simplify_idle   (simplify_idle),
    .first_kept      (first_kept),
    .cb_id           (cb_id),
    .cb_head         (cb_head),
    .cb_hole         (cb_hole),
    .cb_has_parent   (cb_has_parent),
    .cb_parent       (cb_parent),
    .ep_req          (ep_req),
    .ep_addr         (ep_addr),
    .ep_gnt          (ep_gnt),
    .ep_rvalid       (ep_rvalid),
    .rdata           (point_rdata),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .done            (unit_done)
  );

endmodule
