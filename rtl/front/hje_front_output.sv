// ============================================================================
// hje_front_output.sv
// Payload read-ahead, row assembly and result register
// ============================================================================

module hje_front_output
  import hje_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_mode,

  // Sequence state
  input  logic [7:0]   alloc_pointer,
  input  logic [7:0]   scan_pointer,
  input  logic [1:0]   scan_step,
  output logic [7:0]   retire_pointer,

  // Row tokens and the direct path
  input  logic         token_valid,
  input  logic [1:0]   token_kind,
  input  logic [7:0]   token_seq,
  input  logic         token_pair,
  input  logic         direct_valid,
  input  logic [1:0]   direct_kind,
  input  logic [1:0]   direct_bank,
  input  logic [47:0]  direct_rowid,
  input  logic         park_active,
  input  logic         park_next,
  input  logic [7:0]   park_seq,
  input  logic         park_valid,
  input  logic [1:0]   park_kind,
  input  logic [1:0]   park_bank,
  input  logic [47:0]  park_rowid,
  input  logic [31:0]  marker_count,
  output logic         credit_one,
  output logic         credit_two,
  output logic         pipe_empty,
  output logic         stream_room,
  output logic         park_ready,
  output logic         park_first,
  output logic         scan_fetched,
  output logic         next_fetched,
  output logic         scan_ready,
  output logic         marker_retire,

  // Staging and match buffer reads
  output logic         stage_read,
  output logic [6:0]   stage_read_address,
  input  logic [63:0]  stage_p0_data,
  input  logic [63:0]  stage_p1_data,
  input  logic [48:0]  match0_data,
  input  logic [48:0]  match1_data,

  // Result port
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic [1:0]   res_kind,
  output logic         res_last,
  input  logic         credit_return,
  output logic [7:0]   crd_match,

  // Status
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

  // ==========================================================================
  // Token pipeline
  // ==========================================================================

  // Stage 0 holds the collar cycle, stage 1 the macro read, stage 2 the row
  // The one- and two-bit stages are packed, so that the stage registers
  // keep the same names in the RTL and in the synthesised netlist.
  logic [2:0]       token_valid_q;
  logic [2:0][1:0]  token_kind_q;
  logic [7:0]       token_seq_q [3];
  logic [2:0]       token_pair_q;
  logic [7:0] retire_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int stage = 0; stage < 3; stage++) begin
        token_valid_q[stage] <= 1'b0;
      end
    end else begin
      token_valid_q[0] <= token_valid;
      token_valid_q[1] <= token_valid_q[0];
      token_valid_q[2] <= token_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    token_kind_q[0] <= token_kind;
    token_seq_q[0]  <= token_seq;
    token_pair_q[0] <= token_pair;
    for (int stage = 1; stage < 3; stage++) begin
      token_kind_q[stage] <= token_kind_q[stage - 1];
      token_seq_q[stage]  <= token_seq_q[stage - 1];
      token_pair_q[stage] <= token_pair_q[stage - 1];
    end
  end


  // ==========================================================================
  // Row stream
  // ==========================================================================

  // Rows enter in sequence order from the read pipeline or straight from a
  // lane. A parked probe goes ahead of them, and they wait in a queue of
  // five while it is parked. The scan issues only while the queue and the
  // pipeline hold four rows or fewer, so the queue cannot overflow.
  localparam int QUEUE = 5;

  logic [47:0] match_rowid;
  logic        match_bank_low;
  logic        enter_valid;
  logic [1:0]  enter_kind;
  logic [7:0]  enter_seq;
  logic [1:0]  enter_bank;
  logic [47:0] enter_rowid;

  assign enter_valid = token_valid_q[2] || direct_valid;
  assign enter_kind  = token_valid_q[2] ? token_kind_q[2] : direct_kind;
  assign enter_seq   = token_valid_q[2] ? token_seq_q[2] : scan_pointer;
  assign enter_bank  = token_valid_q[2] ? {token_pair_q[2], match_bank_low} : direct_bank;
  assign enter_rowid = token_valid_q[2] ? match_rowid : direct_rowid;

  logic [QUEUE-1:0] queue_valid_q;
  logic [1:0]  queue_kind_q [QUEUE];
  logic [7:0]  queue_seq_q [QUEUE];
  logic [1:0]  queue_bank_q [QUEUE];
  logic [47:0] queue_rowid_q [QUEUE];
  logic        queue_pop;
  logic        queue_push;
  logic        bypass;
  logic [2:0]  queue_count;
  logic [2:0]  queue_slot;

  always_comb begin
    queue_count = 3'd0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      queue_count = queue_count + {2'd0, queue_valid_q[entry]};
    end
  end

  // Rows already in the stream when a probe is parked are older and leave
  // first. The count of them decides when the parked probe comes next.
  logic [3:0] park_ahead_q;
  logic       park_blocks;
  logic       stream_leave;
  logic [3:0] park_ahead_load;
  logic       stream_leave_early;

  assign park_blocks = park_active && (park_ahead_q == 4'd0);
  assign queue_pop   = !park_blocks && queue_valid_q[0];
  assign bypass      = !park_blocks && !queue_valid_q[0] && enter_valid;
  assign queue_push = enter_valid && !bypass;
  assign queue_slot = queue_count - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        queue_valid_q[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (queue_push && (queue_slot == 3'(entry))) begin
          queue_valid_q[entry] <= 1'b1;
        end else if (queue_pop) begin
          queue_valid_q[entry] <= (entry < QUEUE - 1) ? queue_valid_q[(entry + 1) % QUEUE] : 1'b0;
        end
      end
    end
  end

  for (genvar position = 0; position < QUEUE; position++) begin : g_queue
    logic        fill;
    logic        shift;
    logic [1:0]  kind_q;
    logic [7:0]  seq_q;
    logic [1:0]  bank_q;
    logic [47:0] rowid_q;

    assign fill  = queue_push && (queue_slot == 3'(position));
    assign shift = queue_pop && (position < QUEUE - 1);

    // A plain enable rather than a clock gate, because the gate's early
    // clock edge left its enable 160 ps short at the first clock tree.
    always_ff @(posedge clk) begin
      if (fill || shift) begin
        kind_q  <= fill ? enter_kind : queue_kind_q[(position + 1) % QUEUE];
        seq_q   <= fill ? enter_seq : queue_seq_q[(position + 1) % QUEUE];
        bank_q  <= fill ? enter_bank : queue_bank_q[(position + 1) % QUEUE];
        rowid_q <= fill ? enter_rowid : queue_rowid_q[(position + 1) % QUEUE];
      end
    end

    assign queue_kind_q[position]  = kind_q;
    assign queue_seq_q[position]   = seq_q;
    assign queue_bank_q[position]  = bank_q;
    assign queue_rowid_q[position] = rowid_q;
  end

  logic [1:0] pipe_count;

  // A probe is parked only while it waits at the scan, so no token and no
  // direct row are issued in that cycle. The rows ahead of it are counted
  // from flops alone.
  assign stream_leave       = queue_pop || bypass;
  assign stream_leave_early = !park_blocks && (queue_valid_q[0] || token_valid_q[2]);
  assign park_ahead_load = {1'b0, queue_count} + {2'd0, pipe_count} - {3'd0, queue_valid_q[0] || token_valid_q[2]};

  always_ff @(posedge clk) begin
    if (flush) begin
      park_ahead_q <= 4'd0;
    end else if (park_next && !park_active) begin
      park_ahead_q <= park_ahead_load;
    end else if (park_active && (park_ahead_q != 4'd0) && stream_leave) begin
      park_ahead_q <= park_ahead_q - 4'd1;
    end
  end

  assign park_first = (park_ahead_q == 4'd0);

  assign pipe_count   = {1'b0, token_valid_q[0]} + {1'b0, token_valid_q[1]} + {1'b0, token_valid_q[2]};
  assign pipe_empty   = (pipe_count == 2'd0);

  // Room in the stream is registered. Rows already in the queue or the
  // pipeline are counted from flops, and a token or a direct row that stays
  // in the stream adds one late in the cycle.
  logic [3:0] stream_base;
  logic       stream_grow;
  logic       stream_room_q;

  assign stream_base = {1'b0, queue_count} + {2'd0, pipe_count} - {3'd0, stream_leave_early};
  assign stream_grow = token_valid || (direct_valid && (park_blocks || queue_valid_q[0] || token_valid_q[2]));

  always_ff @(posedge clk) begin
    if (flush) begin
      stream_room_q <= 1'b1;
    end else begin
      stream_room_q <= stream_grow ? (stream_base <= 4'd3) : (stream_base <= 4'd4);
    end
  end

  assign stream_room = stream_room_q;

  assert property (@(posedge clk) disable iff (flush || !reset_seen) !queue_push || (queue_slot < 3'(QUEUE)));

  // ==========================================================================
  // Retirement
  // ==========================================================================

  // The oldest sequence number with a row still to leave: the parked probe
  // once the rows ahead of it have gone, then the queue, the read pipeline
  // and finally the scan. It is taken from flops and registered, so the
  // pointer trails by one cycle. The dispatcher and the banks see a number
  // that is older than the truth for that cycle, which only delays them.
  logic [7:0] oldest;

  always_comb begin
    if (park_blocks) begin
      oldest = park_seq;
    end else if (queue_valid_q[0]) begin
      oldest = queue_seq_q[0];
    end else if (token_valid_q[2]) begin
      oldest = token_seq_q[2];
    end else if (token_valid_q[1]) begin
      oldest = token_seq_q[1];
    end else if (token_valid_q[0]) begin
      oldest = token_seq_q[0];
    end else begin
      oldest = scan_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      retire_q <= 8'd0;
    end else begin
      retire_q <= oldest;
    end
  end

  assign retire_pointer = retire_q;

  assert property (@(posedge clk) disable iff (flush || !reset_seen) (alloc_pointer - retire_q) <= 8'd128);
  assert property (@(posedge clk) disable iff (flush || !reset_seen) (scan_pointer - retire_q) < 8'd128);

  // ==========================================================================
  // Payload read-ahead
  // ==========================================================================

  // Staging is read in sequence order up to eight numbers past the oldest,
  // which covers a parked probe and a full row queue behind it. Entry n mod 8
  // holds number n, tagged, because the scan can retire probes without rows
  // faster than they are read and the read pointer then jumps.
  localparam int AHEAD = 8;

  logic [7:0]   fetch_q;
  logic [7:0]   fetch_base;
  logic [7:0]   fetch_next;
  logic         fetch_issue;
  logic         landing_valid_q [2];
  logic [7:0]   landing_seq_q [2];
  logic         payload_valid_q [AHEAD];
  logic [7:0]   payload_tag_q [AHEAD];
  logic [127:0] payload_q [AHEAD];

  assign fetch_base     = ((fetch_q - retire_q) >= 8'd128) ? retire_q : fetch_q;
  assign fetch_issue    = (fetch_base != alloc_pointer) && ((fetch_base - retire_q) < 8'(AHEAD));
  assign fetch_next     = fetch_base + {7'd0, fetch_issue};

  always_ff @(posedge clk) begin
    if (flush) begin
      fetch_q            <= 8'd0;
      landing_valid_q[0] <= 1'b0;
      landing_valid_q[1] <= 1'b0;
      for (int entry = 0; entry < AHEAD; entry++) begin
        payload_valid_q[entry] <= 1'b0;
      end
    end else begin
      fetch_q            <= fetch_next;
      landing_valid_q[0] <= fetch_issue;
      landing_valid_q[1] <= landing_valid_q[0];
      if (landing_valid_q[1]) begin
        payload_valid_q[landing_seq_q[1][2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    landing_seq_q[0] <= fetch_base;
    landing_seq_q[1] <= landing_seq_q[0];
  end

  for (genvar index = 0; index < AHEAD; index++) begin : g_payload
    logic         payload_clk;
    logic [7:0]   tag_q;
    logic [127:0] data_q;

    hje_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing_valid_q[1] && (landing_seq_q[1][2:0] == 3'(index))),
      .test_enable (test_mode),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      tag_q  <= landing_seq_q[1];
      data_q <= {stage_p1_data, stage_p0_data};
    end

    assign payload_tag_q[index] = tag_q;
    assign payload_q[index]     = data_q;
  end

  assign stage_read         = fetch_issue;
  assign stage_read_address = fetch_base[6:0];

  // A token may be issued once its staging read is under way, because the
  // read lands in the same cycle as the token reaches row assembly.
  logic [7:0] fetch_span;
  logic [3:0] fetched;
  logic       scan_fetched_now;
  logic       next_fetched_now;
  logic       scan_ready_now;

  assign fetch_span = fetch_next - retire_q;

  for (genvar offset = 0; offset < 4; offset++) begin : g_fetched
    assign fetched[offset] = (scan_pointer + 8'(offset) - retire_q) < fetch_span;
  end

  // The payload of the scan is present once its read has landed. A landing
  // makes its number present in the next cycle.
  logic [2:0] present;

  for (genvar offset = 0; offset < 3; offset++) begin : g_present
    logic [7:0] number;
    logic       landing;
    logic       replaced;

    assign number   = scan_pointer + 8'(offset);
    assign landing  = landing_valid_q[1] && (landing_seq_q[1] == number);
    assign replaced = landing_valid_q[1] && (landing_seq_q[1][2:0] == number[2:0]);

    assign present[offset] = landing
                          || (!replaced && payload_valid_q[number[2:0]] && (payload_tag_q[number[2:0]] == number));
  end

  // The flags of the numbers the scan can reach are registered together
  // with the step, and the step picks them in the next cycle
  logic [1:0] step_q;
  logic [3:0] fetched_q;
  logic [2:0] present_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      step_q    <= 2'b00;
      fetched_q <= 4'd0;
      present_q <= 3'd0;
    end else begin
      step_q    <= scan_step;
      fetched_q <= fetched;
      present_q <= present;
    end
  end

  always_comb begin
    if (step_q[1]) begin
      scan_fetched_now = fetched_q[2];
      next_fetched_now = fetched_q[3];
      scan_ready_now   = present_q[2];
    end else if (step_q[0]) begin
      scan_fetched_now = fetched_q[1];
      next_fetched_now = fetched_q[2];
      scan_ready_now   = present_q[1];
    end else begin
      scan_fetched_now = fetched_q[0];
      next_fetched_now = fetched_q[1];
      scan_ready_now   = present_q[0];
    end
  end

  assign scan_fetched = scan_fetched_now;
  assign next_fetched = next_fetched_now;
  assign scan_ready   = scan_ready_now;

  // The same for a parked probe, which takes the scan's number when parked
  logic park_landing;
  logic park_replaced;
  logic park_present;
  logic park_ready_q;

  assign park_landing  = landing_valid_q[1] && (landing_seq_q[1] == park_seq);
  assign park_replaced = landing_valid_q[1] && (landing_seq_q[1][2:0] == park_seq[2:0]);
  assign park_present  = park_landing
                      || (!park_replaced && payload_valid_q[park_seq[2:0]] && (payload_tag_q[park_seq[2:0]] == park_seq));

  always_ff @(posedge clk) begin
    if (flush) begin
      park_ready_q <= 1'b0;
    end else if (park_next && !park_active) begin
      park_ready_q <= present[0];
    end else begin
      park_ready_q <= park_present;
    end
  end

  assign park_ready = park_ready_q;

  // ==========================================================================
  // Match buffer data register
  // ==========================================================================

  logic [48:0] match_q;

  always_ff @(posedge clk) begin
    match_q <= token_pair_q[1] ? match1_data : match0_data;
  end

  assign match_rowid    = match_q[47:0];
  assign match_bank_low = match_q[48];

  // ==========================================================================
  // Row assembly
  // ==========================================================================

  logic [7:0]   row_seq;
  logic [127:0] payload;
  logic         row_valid;
  logic [1:0]   row_kind;
  logic [127:0] row_data;
  logic         row_credit_back;
  logic [1:0]   row_bank;
  logic [47:0]  row_rowid;

  always_comb begin
    if (park_blocks) begin
      row_valid = park_valid;
      row_kind  = park_kind;
      row_seq   = park_seq;
      row_bank  = park_bank;
      row_rowid = park_rowid;
    end else if (queue_valid_q[0]) begin
      row_valid = 1'b1;
      row_kind  = queue_kind_q[0];
      row_seq   = queue_seq_q[0];
      row_bank  = queue_bank_q[0];
      row_rowid = queue_rowid_q[0];
    end else begin
      row_valid = enter_valid;
      row_kind  = enter_kind;
      row_seq   = enter_seq;
      row_bank  = enter_bank;
      row_rowid = enter_rowid;
    end
  end

  assign payload       = payload_q[row_seq[2:0]];
  // End-of-pass rows come only from tokens, so the retire is known from flops
  assign marker_retire = !park_blocks
                      && (queue_valid_q[0] ? (queue_kind_q[0] == ROW_END) : (token_valid_q[2] && (token_kind_q[2] == ROW_END)));

  assert property (@(posedge clk) disable iff (flush || !reset_seen) marker_retire == (row_valid && (row_kind == ROW_END)));

  always_comb begin
    case (row_kind)
      ROW_MATCH:     row_data = {16'd0, row_rowid, payload[63:0]};
      ROW_UNMATCHED: row_data = {64'hFFFF_FFFF_FFFF_FFFF, payload[63:0]};
      ROW_PROBE:     row_data = payload;
      default:       row_data = {96'd0, marker_count};
    endcase
  end

  assign row_credit_back = row_valid && (row_kind == ROW_MATCH);

  assert property (@(posedge clk) disable iff (flush || !reset_seen)
    !(row_valid && (row_kind != ROW_END)) || (payload_valid_q[row_seq[2:0]] && (payload_tag_q[row_seq[2:0]] == row_seq)));
  assert property (@(posedge clk) disable iff (flush || !reset_seen) !(token_valid_q[2] && direct_valid));

  // ==========================================================================
  // Result register and credits
  // ==========================================================================

  logic         res_valid_q;
  logic [127:0] res_data_q;
  logic [1:0]   res_kind_q;
  logic         res_last_q;
  logic [3:0]   res_credit_q;
  logic [7:0]   crd_match_q;
  logic         dropped_q;
  logic [31:0]  drop_count_q;
  logic         res_clk;

  always_ff @(posedge clk) begin
    if (flush) begin
      res_valid_q <= 1'b0;
      res_kind_q  <= ROW_MATCH;
      res_last_q  <= 1'b0;
      crd_match_q <= 8'd0;
    end else begin
      res_valid_q <= row_valid;
      res_kind_q  <= row_kind;
      res_last_q  <= marker_retire;
      for (int bank = 0; bank < 4; bank++) begin
        crd_match_q[2 * bank +: 2] <= {1'b0, row_credit_back && (row_bank == 2'(bank))};
      end
    end
  end

  hje_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_mode),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data_q <= row_data;
  end

  // Every token and every direct row is a row, so a credit is taken when it
  // is issued and the row never waits for one later. The table clear leaves the
  // credits alone, since rows may still sit in the result stage.
  // A token and a direct row never meet, so at most two credits are taken.
  // The returned credit is added first, and the late takes pick the result.
  logic [3:0] credit_base;
  logic [1:0] credit_taken;

  assign credit_base  = res_credit_q + {3'd0, credit_return};
  assign credit_taken = {1'b0, token_valid || direct_valid} + {1'b0, park_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_credit_q <= 4'(RES_DEPTH);
    end else begin
      res_credit_q <= credit_base - {2'd0, credit_taken};
    end
  end

  assert property (@(posedge clk) disable iff (flush || !reset_seen) !(token_valid && direct_valid));

  assign credit_one = (res_credit_q >= 4'd1);
  assign credit_two = (res_credit_q >= 4'd2);

  assert property (@(posedge clk) disable iff (rst || !reset_seen) res_credit_q <= 4'(RES_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q    <= 1'b0;
      drop_count_q <= 32'd0;
    end else begin
      dropped_q <= marker_retire && (marker_count != 32'd0);
      if (marker_retire) begin
        drop_count_q <= marker_count;
      end
    end
  end

  assign res_valid      = res_valid_q;
  assign res_data       = res_data_q;
  assign res_kind       = res_kind_q;
  assign res_last       = res_last_q;
  assign crd_match      = crd_match_q;
  assign sts_dropped    = dropped_q;
  assign sts_drop_count = drop_count_q;

endmodule
