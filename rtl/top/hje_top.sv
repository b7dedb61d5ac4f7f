// ============================================================================
// hje_top.sv
// Rionegro-HJE engine top level
// ============================================================================

module hje_top (
  // Tuples, west edge
  input  logic                            s_tuple_tvalid,
  output logic                            s_tuple_tready,
  input  logic [255:0]                    s_tuple_tdata,
  input  logic                            s_tuple_tuser,
  input  logic                            s_tuple_tlast,

  // Results, east edge
  output logic                            m_result_tvalid,
  input  logic                            m_result_tready,
  output logic [127:0]                    m_result_tdata,
  output logic [1:0]                      m_result_tuser,
  output logic                            m_result_tlast,

  // Register port, south edge
  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [7:0]                      reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic [31:0]                     reg_rdata,

  // Clocks and resets
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reg_clk,
  input  logic                            reg_rst_n,

  // Test
  input  logic                            test_mode,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [hje_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [hje_pkg::SCAN_CHAINS-1:0] scan_out
);

  import hje_pkg::*;

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  logic       rst_front;
  logic [3:0] rst_bank;
  logic       rst;
  logic       reg_rst;

  hje_reset_tree u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_front (rst_front),
    .rst_bank  (rst_bank),
    .rst_top   (rst),
    .reg_rst   (reg_rst)
  );

  // ==========================================================================
  // Test control
  // ==========================================================================

  // Chains are numbered front end, banks 0 to 3, the top's clk chains, then
  // its reg_clk chain. The top's own scan outputs are tied low until the
  // chains are stitched.
  localparam int SCAN_BANK_BASE = SCAN_FRONT;
  localparam int SCAN_TOP_BASE  = SCAN_FRONT + 4 * SCAN_BANK;

  logic [SCAN_FRONT-1:0]     front_scan_out;
  logic [3:0][SCAN_BANK-1:0] bank_scan_out;

  // Partition chains end far from the south edge, so their outputs are held
  // low outside test mode and only shift mode times them
  assign scan_out[SCAN_FRONT-1:0]                 = front_scan_out & {SCAN_FRONT{test_mode}};
  assign scan_out[SCAN_TOP_BASE-1:SCAN_BANK_BASE] = bank_scan_out & {4 * SCAN_BANK{test_mode}};
  assign scan_out[SCAN_CHAINS-1:SCAN_TOP_BASE]    = '0;

  // ==========================================================================
  // Partition nets
  // ==========================================================================

  // Front end to crossbar
  logic         front_tup_ready;
  logic         front_req_valid;
  logic [1:0]   front_req_bank;
  logic         front_req_build;
  logic         front_req_eop;
  logic [63:0]  front_req_key;
  logic [9:0]   front_req_bucket;
  logic [47:0]  front_req_tag;
  logic [3:0]   front_crd_req;
  logic [3:0]   front_rsp_valid;
  logic [3:0]   front_rsp_ready;
  logic [7:0]   front_rsp_kind;
  logic [27:0]  front_rsp_seq;
  logic [191:0] front_rsp_data;
  logic [7:0]   front_crd_match;
  logic [6:0]   front_crd_oldest;

  // Crossbar to banks
  logic [3:0]   bank_req_valid;
  logic         bank_req_build;
  logic         bank_req_eop;
  logic [63:0]  bank_req_key;
  logic [9:0]   bank_req_bucket;
  logic [47:0]  bank_req_tag;
  logic [3:0]   bank_crd_req;
  logic [3:0]   bank_rsp_valid;
  logic [3:0]   bank_rsp_ready;
  logic [7:0]   bank_rsp_kind;
  logic [27:0]  bank_rsp_seq;
  logic [191:0] bank_rsp_data;
  logic [7:0]   bank_crd_match;
  logic [6:0]   bank_crd_oldest;

  // Rows
  logic         res_valid;
  logic [127:0] res_data;
  logic [1:0]   res_kind;
  logic         res_last;
  logic         crd_res;

  // Configuration and status
  logic [31:0]  cfg_config;
  logic         cfg_hold;
  logic         cfg_clear;
  logic         sts_hold_ack;
  logic         front_idle;
  logic         result_empty;
  logic         sts_idle;
  logic         sts_dropped;
  logic [31:0]  sts_drop_count;
  logic [3:0]   sts_chain_error;

  // BIST bus, one registered copy per partition
  logic            bist_sel;
  logic            bist_clear;
  logic            bist_we;
  logic            bist_re;
  logic [7:0]      bist_addr;
  logic            bist_bg;
  logic            bist_pol;
  logic [4:0]      partition_bist_sel;
  logic [4:0]      partition_bist_clear;
  logic [4:0]      partition_bist_we;
  logic [4:0]      partition_bist_re;
  logic [4:0][7:0] partition_bist_addr;
  logic [4:0]      partition_bist_bg;
  logic [4:0]      partition_bist_pol;
  logic [31:0]     bist_fail;

  // ==========================================================================
  // Front end
  // ==========================================================================

  hje_front u_front (
    .clk            (clk),
    .rst            (rst_front),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_FRONT-1:0]),
    .scan_out       (front_scan_out),
    .tup_valid      (s_tuple_tvalid),
    .tup_ready      (front_tup_ready),
    .tup_data       (s_tuple_tdata),
    .tup_build      (s_tuple_tuser),
    .tup_last       (s_tuple_tlast),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_kind       (res_kind),
    .res_last       (res_last),
    .crd_res        (crd_res),
    .req_valid      (front_req_valid),
    .req_bank       (front_req_bank),
    .req_build      (front_req_build),
    .req_eop        (front_req_eop),
    .req_key        (front_req_key),
    .req_bucket     (front_req_bucket),
    .req_tag        (front_req_tag),
    .crd_req        (front_crd_req),
    .rsp_valid      (front_rsp_valid),
    .rsp_ready      (front_rsp_ready),
    .rsp_kind       (front_rsp_kind),
    .rsp_seq        (front_rsp_seq),
    .rsp_data       (front_rsp_data),
    .crd_match      (front_crd_match),
    .crd_oldest     (front_crd_oldest),
    .cfg_config     (cfg_config),
    .cfg_hold       (cfg_hold),
    .cfg_clear      (cfg_clear),
    .sts_hold_ack   (sts_hold_ack),
    .sts_idle       (front_idle),
    .sts_dropped    (),
    .sts_drop_count (),
    .bist_sel       (partition_bist_sel[4]),
    .bist_clear     (partition_bist_clear[4]),
    .bist_we        (partition_bist_we[4]),
    .bist_re        (partition_bist_re[4]),
    .bist_addr      (partition_bist_addr[4]),
    .bist_bg        (partition_bist_bg[4]),
    .bist_pol       (partition_bist_pol[4]),
    .bist_fail      (bist_fail[31:28])
  );

  // The front end's ready register clears only at the end of the first reset
  // cycle, so the reset masks it to refuse a tuple in that cycle
  assign s_tuple_tready = front_tup_ready && !rst_front;

  // ==========================================================================
  // Banks
  // ==========================================================================

  hje_bank u_bank0 (
    .clk             (clk),
    .rst             (rst_bank[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_BANK_BASE + 0 * SCAN_BANK +: SCAN_BANK]),
    .scan_out        (bank_scan_out[0]),
    .req_valid       (bank_req_valid[0]),
    .req_build       (bank_req_build),
    .req_eop         (bank_req_eop),
    .req_key         (bank_req_key),
    .req_bucket      (bank_req_bucket),
    .req_tag         (bank_req_tag),
    .crd_req         (bank_crd_req[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_ready       (bank_rsp_ready[0]),
    .rsp_kind        (bank_rsp_kind[1:0]),
    .rsp_seq         (bank_rsp_seq[6:0]),
    .rsp_data        (bank_rsp_data[47:0]),
    .crd_match       (bank_crd_match[1:0]),
    .crd_oldest      (bank_crd_oldest),
    .cfg_clear       (cfg_clear),
    .sts_chain_error (sts_chain_error[0]),
    .bist_sel        (partition_bist_sel[0]),
    .bist_clear      (partition_bist_clear[0]),
    .bist_we         (partition_bist_we[0]),
    .bist_re         (partition_bist_re[0]),
    .bist_addr       (partition_bist_addr[0]),
    .bist_bg         (partition_bist_bg[0]),
    .bist_pol        (partition_bist_pol[0]),
    .bist_fail       (bist_fail[6:0])
  );

  hje_bank u_bank1 (
    .clk             (clk),
    .rst             (rst_bank[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_BANK_BASE + 1 * SCAN_BANK +: SCAN_BANK]),
    .scan_out        (bank_scan_out[1]),
    .req_valid       (bank_req_valid[1]),
    .req_build       (bank_req_build),
    .req_eop         (bank_req_eop),
    .req_key         (bank_req_key),
    .req_bucket      (bank_req_bucket),
    .req_tag         (bank_req_tag),
    .crd_req         (bank_crd_req[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_ready       (bank_rsp_ready[1]),
    .rsp_kind        (bank_rsp_kind[3:2]),
    .rsp_seq         (bank_rsp_seq[13:7]),
    .rsp_data        (bank_rsp_data[95:48]),
    .crd_match       (bank_crd_match[3:2]),
    .crd_oldest      (bank_crd_oldest),
    .cfg_clear       (cfg_clear),
    .sts_chain_error (sts_chain_error[1]),
    .bist_sel        (partition_bist_sel[1]),
    .bist_clear      (partition_bist_clear[1]),
    .bist_we         (partition_bist_we[1]),
    .bist_re         (partition_bist_re[1]),
    .bist_addr       (partition_bist_addr[1]),
    .bist_bg         (partition_bist_bg[1]),
    .bist_pol        (partition_bist_pol[1]),
    .bist_fail       (bist_fail[13:7])
  );

  hje_bank u_bank2 (
    .clk             (clk),
    .rst             (rst_bank[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_BANK_BASE + 2 * SCAN_BANK +: SCAN_BANK]),
    .scan_out        (bank_scan_out[2]),
    .req_valid       (bank_req_valid[2]),
    .req_build       (bank_req_build),
    .req_eop         (bank_req_eop),
    .req_key         (bank_req_key),
    .req_bucket      (bank_req_bucket),
    .req_tag         (bank_req_tag),
    .crd_req         (bank_crd_req[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_ready       (bank_rsp_ready[2]),
    .rsp_kind        (bank_rsp_kind[5:4]),
    .rsp_seq         (bank_rsp_seq[20:14]),
    .rsp_data        (bank_rsp_data[143:96]),
    .crd_match       (bank_crd_match[5:4]),
    .crd_oldest      (bank_crd_oldest),
    .cfg_clear       (cfg_clear),
    .sts_chain_error (sts_chain_error[2]),
    .bist_sel        (partition_bist_sel[2]),
    .bist_clear      (partition_bist_clear[2]),
    .bist_we         (partition_bist_we[2]),
    .bist_re         (partition_bist_re[2]),
    .bist_addr       (partition_bist_addr[2]),
    .bist_bg         (partition_bist_bg[2]),
    .bist_pol        (partition_bist_pol[2]),
    .bist_fail       (bist_fail[20:14])
  );

  hje_bank u_bank3 (
    .clk             (clk),
    .rst             (rst_bank[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_BANK_BASE + 3 * SCAN_BANK +: SCAN_BANK]),
    .scan_out        (bank_scan_out[3]),
    .req_valid       (bank_req_valid[3]),
    .req_build       (bank_req_build),
    .req_eop         (bank_req_eop),
    .req_key         (bank_req_key),
    .req_bucket      (bank_req_bucket),
    .req_tag         (bank_req_tag),
    .crd_req         (bank_crd_req[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_ready       (bank_rsp_ready[3]),
    .rsp_kind        (bank_rsp_kind[7:6]),
    .rsp_seq         (bank_rsp_seq[27:21]),
    .rsp_data        (bank_rsp_data[191:144]),
    .crd_match       (bank_crd_match[7:6]),
    .crd_oldest      (bank_crd_oldest),
    .cfg_clear       (cfg_clear),
    .sts_chain_error (sts_chain_error[3]),
    .bist_sel        (partition_bist_sel[3]),
    .bist_clear      (partition_bist_clear[3]),
    .bist_we         (partition_bist_we[3]),
    .bist_re         (partition_bist_re[3]),
    .bist_addr       (partition_bist_addr[3]),
    .bist_bg         (partition_bist_bg[3]),
    .bist_pol        (partition_bist_pol[3]),
    .bist_fail       (bist_fail[27:21])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  hje_xbar u_xbar (
    .clk              (clk),
    .rst              (rst),
    .front_req_valid  (front_req_valid),
    .front_req_bank   (front_req_bank),
    .front_req_build  (front_req_build),
    .front_req_eop    (front_req_eop),
    .front_req_key    (front_req_key),
    .front_req_bucket (front_req_bucket),
    .front_req_tag    (front_req_tag),
    .front_crd_req    (front_crd_req),
    .front_rsp_valid  (front_rsp_valid),
    .front_rsp_ready  (front_rsp_ready),
    .front_rsp_kind   (front_rsp_kind),
    .front_rsp_seq    (front_rsp_seq),
    .front_rsp_data   (front_rsp_data),
    .front_crd_match  (front_crd_match),
    .front_crd_oldest (front_crd_oldest),
    .bank_req_valid   (bank_req_valid),
    .bank_req_build   (bank_req_build),
    .bank_req_eop     (bank_req_eop),
    .bank_req_key     (bank_req_key),
    .bank_req_bucket  (bank_req_bucket),
    .bank_req_tag     (bank_req_tag),
    .bank_crd_req     (bank_crd_req),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_ready   (bank_rsp_ready),
    .bank_rsp_kind    (bank_rsp_kind),
    .bank_rsp_seq     (bank_rsp_seq),
    .bank_rsp_data    (bank_rsp_data),
    .bank_crd_match   (bank_crd_match),
    .bank_crd_oldest  (bank_crd_oldest)
  );

  // ==========================================================================
  // Result stage
  // ==========================================================================

  hje_result_stage u_result (
    .clk             (clk),
    .rst             (rst),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_kind        (res_kind),
    .res_last        (res_last),
    .crd_res         (crd_res),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tuser  (m_result_tuser),
    .m_result_tlast  (m_result_tlast),
    .empty           (result_empty),
    .sts_dropped     (sts_dropped),
    .sts_drop_count  (sts_drop_count)
  );

  // Rows held in the result stage, or on their way to it, are still in
  // flight, so idle waits for them as well as for the front end
  assign sts_idle = front_idle && !res_valid && result_empty;

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        cross_req;
  logic        cross_write;
  logic [7:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic [31:0] bist_result;

  hje_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  hje_reg_file u_reg_file (
    .clk             (clk),
    .rst             (rst),
    .cross_req       (cross_req),
    .cross_write     (cross_write),
    .cross_addr      (cross_addr),
    .cross_wdata     (cross_wdata),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .cfg_config      (cfg_config),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_result     (bist_result),
    .sts_idle        (sts_idle),
    .sts_dropped     (sts_dropped),
    .sts_drop_count  (sts_drop_count),
    .sts_chain_error (sts_chain_error)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  hje_bist_ctrl u_bist (
    .clk          (clk),
    .rst          (rst),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .refused      (bist_refused),
    .result       (bist_result),
    .cfg_hold     (cfg_hold),
    .cfg_clear    (cfg_clear),
    .sts_hold_ack (sts_hold_ack),
    .sts_idle     (sts_idle),
    .bist_sel     (bist_sel),
    .bist_clear   (bist_clear),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_pol     (bist_pol),
    .bist_fail    (bist_fail)
  );

  // Copies 0 to 3 feed the banks, copy 4 the front end
  for (genvar part = 0; part < 5; part++) begin : g_bist_stage
    hje_bist_stage u_stage (
      .clk       (clk),
      .rst       (rst),
      .in_sel    (bist_sel),
      .in_clear  (bist_clear),
      .in_we     (bist_we),
      .in_re     (bist_re),
      .in_addr   (bist_addr),
      .in_bg     (bist_bg),
      .in_pol    (bist_pol),
      .out_sel   (partition_bist_sel[part]),
      .out_clear (partition_bist_clear[part]),
      .out_we    (partition_bist_we[part]),
      .out_re    (partition_bist_re[part]),
      .out_addr  (partition_bist_addr[part]),
      .out_bg    (partition_bist_bg[part]),
      .out_pol   (partition_bist_pol[part])
    );
  end

endmodule
