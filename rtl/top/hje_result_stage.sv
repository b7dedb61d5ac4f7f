// ============================================================================
// hje_result_stage.sv
// Result FIFO and output register at the east edge
// ============================================================================

module hje_result_stage (
  input  logic         clk,
  input  logic         rst,

  // Rows from the front end, credit flow control
  input  logic         res_valid,
  input  logic [127:0] res_data,
  input  logic [1:0]   res_kind,
  input  logic         res_last,
  output logic         crd_res,

  // Result port
  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic [127:0] m_result_tdata,
  output logic [1:0]   m_result_tuser,
  output logic         m_result_tlast,

  // Status of the rows that have left
  output logic         empty,
  output logic         sts_dropped,
  output logic [31:0]  sts_drop_count
);

  // The assertions below judge only after rst has been high for four
  // cycles in a row. From a random start the four reset stages ahead of
  // this logic can give a shorter pulse and then release it, with random
  // inputs, before the real reset arrives. An unknown reset counts as
  // low. These flags start at 0 in simulation and have no load in
  // synthesis, which removes them.
  logic [1:0] reset_run;
  logic       reset_seen;

  initial reset_run  = 2'd0;
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_run == 2'd3) begin
        reset_seen <= 1'b1;
      end else begin
        reset_run <= reset_run + 2'd1;
      end
    end else begin
      reset_run <= 2'd0;
    end
  end

  // The output register is one of the RES_DEPTH entries that the front end
  // holds credits for, so the FIFO behind it is one entry shorter
  localparam int FIFO_DEPTH = hje_pkg::RES_DEPTH - 1;
  localparam int ROW_BITS   = 131;

  logic                row_valid_q;
  logic [ROW_BITS-1:0] row_q;
  logic                credit_q;
  logic                row_free;
  logic                fifo_empty;
  logic                fifo_full;
  logic                fifo_push;
  logic                fifo_pop;
  logic [ROW_BITS-1:0] fifo_data;
  logic [ROW_BITS-1:0] in_row;
  logic                bypass;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_row    = {res_last, res_kind, res_data};
  assign row_free  = !row_valid_q || m_result_tready;
  assign bypass    = row_free && fifo_empty && res_valid;
  assign fifo_push = res_valid && !bypass;
  assign fifo_pop  = row_free && !fifo_empty;

  // Row FIFO
  hje_fifo #(
    .WIDTH (ROW_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (fifo_push),
    .push_data (in_row),
    .pop       (fifo_pop),
    .pop_data  (fifo_data),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 1'b0;
    end else if (row_free) begin
      row_valid_q <= fifo_pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      row_q <= fifo_data;
    end else if (bypass) begin
      row_q <= in_row;
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= row_valid_q && m_result_tready;
    end
  end

  // The register is cleared only at the end of the first reset cycle, so the
  // reset masks valid in that cycle to keep a row from leaving during reset
  assign crd_res         = credit_q;
  assign m_result_tvalid = row_valid_q && !rst;
  assign m_result_tdata  = row_q[127:0];
  assign m_result_tuser  = row_q[129:128];
  assign m_result_tlast  = row_q[130];

  // End-of-pass rows as they leave
  logic        end_sent;
  logic        dropped_q;
  logic [31:0] drop_count_q;

  assign end_sent = row_valid_q && m_result_tready && row_q[130];

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q    <= 1'b0;
      drop_count_q <= 32'd0;
    end else begin
      dropped_q <= end_sent && (row_q[31:0] != 32'd0);
      if (end_sent) begin
        drop_count_q <= row_q[31:0];
      end
    end
  end

  assign empty          = !row_valid_q && fifo_empty;
  assign sts_dropped    = dropped_q;
  assign sts_drop_count = drop_count_q;

  // A push into a full FIFO means the front end overran its credits
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(fifo_push && fifo_full));

endmodule
