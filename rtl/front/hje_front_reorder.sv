// ============================================================================
// hje_front_reorder.sv
// Response intake, per-sequence lists and in-order scan
// ============================================================================

module hje_front_reorder
  import hje_pkg::*;
(
  input  logic         clk,
  input  logic         flush,

  // Response lanes
  input  logic [3:0]   lane_valid,
  input  logic [7:0]   lane_kind,
  input  logic [27:0]  lane_seq,
  input  logic [191:0] lane_data,
  output logic [3:0]   lane_take,

  // Dispatcher
  input  logic [7:0]   alloc_pointer,
  input  logic         dispatch,
  input  logic [1:0]   dispatch_join,
  input  logic         probe_alloc,
  input  logic [6:0]   probe_seq,
  input  logic         marker_alloc,
  input  logic [6:0]   marker_seq,
  output logic         marker_room,

  // Match buffers
  output logic [1:0]   match_write,
  output logic [11:0]  match_write_address,
  output logic [127:0] match_write_data,
  output logic [1:0]   match_read,
  output logic [11:0]  match_read_address,

  // Output producer
  input  logic         credit_one,
  input  logic         credit_two,
  input  logic         pipe_empty,
  input  logic         stream_room,
  input  logic         scan_fetched,
  input  logic         next_fetched,
  input  logic         scan_ready,
  input  logic         park_ready,
  input  logic         park_first,
  input  logic         marker_retire,
  output logic [7:0]   scan_pointer,
  output logic [1:0]   scan_step,
  output logic         token_valid,
  output logic [1:0]   token_kind,
  output logic [7:0]   token_seq,
  output logic         token_pair,
  output logic         direct_valid,
  output logic [1:0]   direct_kind,
  output logic [1:0]   direct_bank,
  output logic [47:0]  direct_rowid,
  output logic         park_active,
  output logic         park_next,
  output logic [7:0]   park_seq,
  output logic         park_valid,
  output logic [1:0]   park_kind,
  output logic [1:0]   park_bank,
  output logic [47:0]  park_rowid,
  output logic [31:0]  marker_count
);

  // The assertions below judge only after flush has been high for four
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
    if (flush) begin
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
  // Helpers
  // ==========================================================================

  function automatic logic done_row(input logic [1:0] join_kind, input logic matched);
    case (join_kind)
      JOIN_LEFT: done_row = !matched;
      JOIN_SEMI: done_row = matched;
      JOIN_ANTI: done_row = !matched;
      default:   done_row = 1'b0;
    endcase
  endfunction

  function automatic logic [1:0] done_kind(input logic [1:0] join_kind);
    done_kind = (join_kind == JOIN_LEFT) ? ROW_UNMATCHED : ROW_PROBE;
  endfunction

  // Predecoded one-hot selects, shared by every entry
  function automatic logic [127:0] select_seq(input logic [6:0] index);
    logic [7:0]  low;
    logic [15:0] high;
    low  = 8'd1 << index[2:0];
    high = 16'd1 << index[6:3];
    for (int entry = 0; entry < 128; entry++) begin
      select_seq[entry] = high[entry / 8] && low[entry % 8];
    end
  endfunction

  function automatic logic [63:0] select_entry(input logic [5:0] index);
    logic [7:0] low;
    logic [7:0] high;
    low  = 8'd1 << index[2:0];
    high = 8'd1 << index[5:3];
    for (int entry = 0; entry < 64; entry++) begin
      select_entry[entry] = high[entry / 8] && low[entry % 8];
    end
  endfunction

  // ==========================================================================
  // Lane messages
  // ==========================================================================

  logic [1:0]  kind [4];
  logic [6:0]  seq [4];
  logic [47:0] data [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign kind[lane] = lane_kind[2 * lane +: 2];
    assign seq[lane]  = lane_seq[7 * lane +: 7];
    assign data[lane] = lane_data[48 * lane +: 48];
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // Per sequence number
  logic [127:0] done;
  logic [127:0] matched;

  // Per match buffer entry
  logic [63:0]  scan_hit [2];
  logic [63:0]  next_hit [2];
  logic [63:0]  linked [2];
  logic [5:0]   free_head [2];
  logic [5:0]   pop_address [2];
  logic [1:0]   scan_more;
  logic [1:0]   next_more;
  logic [63:0]  ahead_hit [2][2];
  logic [1:0]   list_start;

  // End-of-pass markers
  logic [6:0]   slot_seq_q [4];
  logic [1:0]   slot_join_q [4];
  logic [3:0]   slot_mask_q [4];
  logic [31:0]  slot_count_q [4];
  logic [2:0]   marker_alloc_q;
  logic [2:0]   marker_scan_q;
  logic [2:0]   marker_retire_q;
  logic [1:0]   answer_q [4];
  logic [1:0]   open_join_q;

  // Scan
  logic [7:0]   scan_q;

  // ==========================================================================
  // Scan classification
  // ==========================================================================

  logic [7:0] next_pointer;
  logic [6:0] scan_seq;
  logic [6:0] next_seq;
  logic       scan_alloc;
  logic       next_alloc;
  logic       marker_pending;
  logic [1:0] marker_slot;
  logic       scan_marker;
  logic       next_marker;
  logic [1:0] scan_join;

  assign next_pointer   = scan_q + 8'd1;
  assign scan_seq       = scan_q[6:0];
  assign next_seq       = next_pointer[6:0];
  assign scan_alloc     = (scan_q != alloc_pointer);
  assign next_alloc     = scan_alloc && (next_pointer != alloc_pointer);
  assign marker_pending = (marker_scan_q != marker_alloc_q);
  assign marker_slot    = marker_scan_q[1:0];
  assign scan_marker    = scan_alloc && marker_pending && (slot_seq_q[marker_slot] == scan_seq);
  assign next_marker    = marker_pending && (slot_seq_q[marker_slot] == next_seq);
  assign scan_join      = marker_pending ? slot_join_q[marker_slot] : open_join_q;

  logic [3:0] lane_is_scan;
  logic [3:0] lane_is_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_number
    assign lane_is_scan[lane] = (seq[lane] == scan_seq);
    assign lane_is_next[lane] = (seq[lane] == next_seq);
  end

  // The scan and the number after it keep their done and matched bits in
  // registers, so the retire decision starts from flops. The two numbers
  // after them are read from the table and can enter the window in the
  // same cycle as the scan moves by two.
  logic [1:0][1:0] window_q;
  logic [1:0] listed_q;
  logic [6:0] ahead_q;
  logic [5:0] even_index;
  logic [5:0] odd_index;
  logic [1:0] even_entry [64];
  logic [1:0] odd_entry [64];
  logic [1:0] ahead_entry [2];
  logic [1:0] scan_entry;
  logic [1:0] next_entry;

  for (genvar index = 0; index < 64; index++) begin : g_half
    assign even_entry[index] = {done[2 * index], matched[2 * index]};
    assign odd_entry[index]  = {done[2 * index + 1], matched[2 * index + 1]};
  end

  assign even_index     = ahead_q[6:1] + {5'd0, ahead_q[0]};
  assign odd_index      = ahead_q[6:1];
  assign ahead_entry[0] = ahead_q[0] ? odd_entry[odd_index] : even_entry[even_index];
  assign ahead_entry[1] = ahead_q[0] ? even_entry[even_index] : odd_entry[odd_index];
  assign scan_entry     = window_q[0];
  assign next_entry     = window_q[1];

  // A row issued beside a parked probe's row needs a second result credit
  logic issue_credit;

  assign issue_credit = credit_two || (credit_one && !park_valid);

  // Oldest sequence number at the scan
  logic       scan_probe;
  logic       scan_listed;
  logic       scan_done;
  logic       scan_emit;
  logic       scan_pair;
  logic       scan_last_row;
  logic       scan_list;
  logic       scan_final;
  logic       scan_zero;
  logic       scan_end;
  logic       scan_wait;
  logic       scan_token;
  logic       scan_finish;

  assign scan_probe    = scan_alloc && !scan_marker;
  assign scan_listed   = listed_q[0];
  assign scan_done     = scan_entry[1];
  assign scan_emit     = done_row(scan_join, scan_entry[0]);
  assign scan_pair     = |scan_hit[1];
  assign scan_last_row = !scan_more[0] && !scan_more[1];

  assign scan_list  = scan_probe && scan_listed;
  assign scan_final = scan_probe && !scan_listed && scan_done && scan_emit;
  assign scan_zero  = scan_probe && !scan_listed && scan_done && !scan_emit;
  assign scan_wait  = scan_probe && !scan_listed && !scan_done;
  assign scan_end   = scan_marker && (slot_mask_q[marker_slot] == 4'hF);

  assign scan_token  = issue_credit && stream_room && (scan_end || ((scan_list || scan_final) && scan_fetched));
  assign scan_finish = scan_zero
                    || (scan_token && (scan_end || scan_final || (scan_done && scan_last_row)));

  // The one after it, so that a probe without rows costs no cycle
  logic       next_probe;
  logic       next_listed;
  logic       next_done;
  logic       next_emit;
  logic       next_pair;
  logic       next_last_row;
  logic       next_list;
  logic       next_final;
  logic       next_zero;
  logic       next_token;
  logic       next_finish;

  assign next_probe    = next_alloc && !next_marker && !scan_marker;
  assign next_listed   = listed_q[1];
  assign next_done     = next_entry[1];
  assign next_emit     = done_row(scan_join, next_entry[0]);
  assign next_pair     = |next_hit[1];
  assign next_last_row = !next_more[0] && !next_more[1];

  assign next_list  = next_probe && next_listed;
  assign next_final = next_probe && !next_listed && next_done && next_emit;
  assign next_zero  = next_probe && !next_listed && next_done && !next_emit;

  assign next_token  = scan_zero && issue_credit && stream_room && (next_list || next_final) && next_fetched;
  assign next_finish = scan_finish
                    && (next_zero || (next_token && (next_final || (next_done && next_last_row))));

  // ==========================================================================
  // List pop and row token
  // ==========================================================================

  logic pop_valid;
  logic scan_pop;
  logic next_pop;
  logic pop_pair;

  assign scan_pop  = scan_token && scan_list;
  assign next_pop  = next_token && next_list;
  assign pop_valid = scan_pop || next_pop;
  assign pop_pair  = next_token ? next_pair : scan_pair;

  assign token_valid = scan_token || next_token;
  assign token_seq   = next_token ? next_pointer : scan_q;
  assign token_pair  = pop_pair;

  always_comb begin
    if (scan_end) begin
      token_kind = ROW_END;
    end else if (pop_valid) begin
      token_kind = ROW_MATCH;
    end else begin
      token_kind = done_kind(scan_join);
    end
  end

  // ==========================================================================
  // Direct paths
  // ==========================================================================

  // A probe that waits at the scan with nothing queued is parked, and the
  // scan moves on. Once the older rows have left, its messages go straight
  // to row assembly ahead of every younger row. They never go to the match
  // buffer, so they wait in their lane while no result credit is free.
  logic       park_q;
  logic [7:0] park_seq_q;
  logic [1:0] park_join_q;
  logic [3:0] park_here;
  logic [3:0] park_row_lane;
  logic [3:0] park_take;
  logic       park_any;
  logic [1:0] park_lane;
  logic       park_final;
  logic       park_now;

  for (genvar lane = 0; lane < 4; lane++) begin : g_park
    assign park_here[lane]     = park_q && lane_valid[lane] && (kind[lane] != RSP_EOP) && (seq[lane] == park_seq_q[6:0]);
    assign park_row_lane[lane] = (kind[lane] != RSP_DONE) || done_row(park_join_q, data[lane][0]);
    assign park_take[lane]     = park_here[lane] && park_ready && park_first
                              && (credit_one || !park_row_lane[lane]);
  end

  // Only the probe's own bank carries its messages, so at most one lane
  // matches and the lane is chosen before the take is known
  always_comb begin
    park_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (park_here[lane]) begin
        park_lane = 2'(lane);
      end
    end
  end

  assign park_any   = |park_take;
  assign park_final = park_any && (kind[park_lane] != RSP_MATCH);

  assign park_valid = park_any && park_row_lane[park_lane];
  assign park_kind  = (kind[park_lane] == RSP_DONE) ? done_kind(park_join_q) : ROW_MATCH;
  assign park_bank  = park_lane;
  assign park_rowid = data[park_lane];
  assign park_seq   = park_seq_q;

  // A message of the probe at the scan joins the row stream without the
  // match buffer when no read of an older row is still in the pipeline.
  logic [3:0] scan_here;
  logic [3:0] scan_row_lane;
  logic [3:0] scan_take;
  logic       scan_any;
  logic [1:0] scan_lane;
  logic       scan_direct_final;

  // The buffer ports skip a message that can go direct with the first result
  // credit. A row of the parked probe can take that credit, which holds the
  // message back for that cycle only. The message must still reach the
  // buffer whenever the direct path is shut, because the scan's payload can
  // wait for a parked probe whose messages are queued behind it.
  logic [3:0] scan_keep;

  for (genvar lane = 0; lane < 4; lane++) begin : g_scan_direct
    assign scan_here[lane]     = lane_valid[lane] && (kind[lane] != RSP_EOP) && lane_is_scan[lane];
    assign scan_row_lane[lane] = (kind[lane] != RSP_DONE) || done_row(scan_join, data[lane][0]);
    assign scan_keep[lane]     = scan_here[lane] && scan_wait && pipe_empty && stream_room && scan_ready
                              && (credit_one || !scan_row_lane[lane]);
    assign scan_take[lane]     = scan_keep[lane] && (issue_credit || !scan_row_lane[lane]);
  end

  always_comb begin
    scan_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (scan_here[lane]) begin
        scan_lane = 2'(lane);
      end
    end
  end

  assert property (@(posedge clk) disable iff (flush || !reset_seen) $onehot0(scan_here) && $onehot0(park_here));

  assign scan_any          = |scan_take;
  assign scan_direct_final = scan_any && (kind[scan_lane] != RSP_MATCH);

  assign direct_valid = scan_any && scan_row_lane[scan_lane];
  assign direct_kind  = (kind[scan_lane] == RSP_DONE) ? done_kind(scan_join) : ROW_MATCH;
  assign direct_bank  = scan_lane;
  assign direct_rowid = data[scan_lane];

  // A probe is parked only in a cycle without any of its messages at a lane
  // head, because the match buffer port could take one in the same cycle.
  // Rows of it already in the row stream are counted as older ones.
  assign park_now = scan_wait && !park_q && !(|scan_here);

  always_ff @(posedge clk) begin
    if (flush) begin
      park_q <= 1'b0;
    end else if (park_now) begin
      park_q <= 1'b1;
    end else if (park_final) begin
      park_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park_now) begin
      park_seq_q  <= scan_q;
      park_join_q <= scan_join;
    end
  end

  assign park_active = park_q;
  assign park_next   = park_now || (park_q && !park_final);

  // ==========================================================================
  // Scan pointer
  // ==========================================================================

  // A direct row that closes the probe or a park moves the scan by one, and
  // a probe without rows can take the number after it along
  logic step_one;
  logic step_two;

  assign step_one  = scan_direct_final || park_now || (scan_finish && !next_finish);
  assign step_two  = next_finish;
  assign scan_step = {step_two, step_one};

  // The number two past the scan has its own register, because it drives
  // the table reads and every buffer entry
  always_ff @(posedge clk) begin
    if (flush) begin
      scan_q  <= 8'd0;
      ahead_q <= 7'd2;
    end else if (step_two) begin
      scan_q  <= scan_q + 8'd2;
      ahead_q <= ahead_q + 7'd2;
    end else if (step_one) begin
      scan_q  <= next_pointer;
      ahead_q <= ahead_q + 7'd1;
    end
  end

  assign scan_pointer = scan_q;

  // ==========================================================================
  // Buffer write ports
  // ==========================================================================

  // End-of-pass answers are taken one a cycle, lowest lane first
  logic [3:0] eop_here;
  logic [3:0] eop_take;
  logic [3:0] eligible;

  // A message of the probe after a waiting one is held back for one cycle,
  // while the waiting probe is parked or takes its own message, so that it
  // can follow it without the match buffer. The hold never outlasts that
  // cycle, because the waiting probe's message may sit behind it.
  logic [3:0] hold;

  for (genvar lane = 0; lane < 4; lane++) begin : g_eligible
    assign hold[lane]     = scan_wait && (!park_q || (|scan_here)) && lane_is_next[lane];
    assign eop_here[lane] = lane_valid[lane] && (kind[lane] == RSP_EOP);
    assign eligible[lane] = lane_valid[lane] && (kind[lane] != RSP_EOP) && !scan_keep[lane]
                         && !park_here[lane] && !hold[lane];
  end

  assign eop_take = eop_here & ~(eop_here - 4'd1);

  // Banks 0 and 1 share buffer 0, banks 2 and 3 buffer 1, taken in turn
  logic [1:0]  turn_q;
  logic [1:0]  port_valid;
  logic [1:0]  port_upper;
  logic [1:0]  port_kind [2];
  logic [6:0]  port_seq [2];
  logic [47:0] port_data [2];
  logic [1:0]  port_append;
  logic [1:0]  port_matched;
  logic [3:0]  port_take;

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int LOWER = 2 * port;
    localparam int UPPER = 2 * port + 1;

    assign port_upper[port]   = eligible[UPPER] && (!eligible[LOWER] || turn_q[port]);
    assign port_valid[port]   = eligible[LOWER] || eligible[UPPER];
    assign port_kind[port]    = port_upper[port] ? kind[UPPER] : kind[LOWER];
    assign port_seq[port]     = port_upper[port] ? seq[UPPER] : seq[LOWER];
    assign port_data[port]    = port_upper[port] ? data[UPPER] : data[LOWER];
    assign port_append[port]  = port_valid[port] && (port_kind[port] != RSP_DONE);
    assign port_matched[port] = (port_kind[port] == RSP_MATCH_DONE) || port_data[port][0];
    assign port_take[LOWER]   = eligible[LOWER] && !port_upper[port];
    assign port_take[UPPER]   = port_upper[port];

    always_ff @(posedge clk) begin
      if (flush) begin
        turn_q[port] <= 1'b0;
      end else if (eligible[LOWER] && eligible[UPPER]) begin
        turn_q[port] <= !port_upper[port];
      end
    end

    assign match_write[port]                  = port_append[port];
    assign match_write_address[6 * port +: 6] = free_head[port];
    assign match_write_data[64 * port +: 64]  = {15'd0, port_upper[port], port_data[port]};
    assign match_read[port]                   = pop_valid && (pop_pair == 1'(port));
    assign match_read_address[6 * port +: 6]  = pop_address[port];
  end

  assign lane_take = park_take | scan_take | eop_take | port_take;

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  logic [127:0] probe_select;
  logic [127:0] marker_select;
  logic [127:0] lane_select [4];
  logic [3:0]   lane_close;
  logic [3:0]   lane_matched;

  assign probe_select  = probe_alloc ? select_seq(probe_seq) : '0;
  assign marker_select = marker_alloc ? select_seq(marker_seq) : '0;

  // Each lane decodes its own number, so only the port's take arrives late
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_close
    assign lane_select[lane]  = select_seq(seq[lane]);
    assign lane_close[lane]   = port_take[lane] && (kind[lane] != RSP_MATCH);
    assign lane_matched[lane] = (kind[lane] == RSP_MATCH_DONE) || data[lane][0];
  end

  for (genvar entry = 0; entry < 128; entry++) begin : g_seq
    logic [3:0] close;
    logic       done_q;
    logic       matched_q;

    for (genvar lane = 0; lane < 4; lane++) begin : g_close
      assign close[lane] = lane_close[lane] && lane_select[lane][entry];
    end

    always_ff @(posedge clk) begin
      if (flush || probe_select[entry] || marker_select[entry]) begin
        done_q    <= 1'b0;
        matched_q <= 1'b0;
      end else if (|close) begin
        done_q    <= 1'b1;
        matched_q <= |(close & lane_matched);
      end
    end

    assign done[entry]    = done_q;
    assign matched[entry] = matched_q;
  end

  // ==========================================================================
  // Scan window
  // ==========================================================================

  // Window position k holds number scan + k. Updates of this cycle are
  // applied to all four before the scan step picks the two that are kept.
  logic [6:0] position [4];
  logic [1:0] window_now [4];
  logic [1:0] window_new [4];
  logic       port_at [2][4];
  logic [1:0] port_at_scan;
  logic [1:0] port_at_next;

  assign window_now[0] = window_q[0];
  assign window_now[1] = window_q[1];
  assign window_now[2] = ahead_entry[0];
  assign window_now[3] = ahead_entry[1];

  for (genvar offset = 0; offset < 4; offset++) begin : g_window
    logic       cleared;
    logic       close_lower;
    logic       close_upper;
    logic [3:0] lane_at;

    assign position[offset] = (offset < 2) ? scan_q[6:0] + 7'(offset) : ahead_q + 7'(offset - 2);

    // Lanes are compared before the port choice, which comes late
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_at
      assign lane_at[lane] = (seq[lane] == position[offset]);
    end

    // Written as an AND-OR of the takes, because a multiplexer of two
    // compares is merged by synthesis into one compare behind the port choice
    assign port_at[0][offset] = (port_take[0] && lane_at[0]) || (port_take[1] && lane_at[1]);
    assign port_at[1][offset] = (port_take[2] && lane_at[2]) || (port_take[3] && lane_at[3]);

    assign cleared     = (probe_alloc && (probe_seq == position[offset]))
                      || (marker_alloc && (marker_seq == position[offset]));
    assign close_lower = port_at[0][offset] && (port_kind[0] != RSP_MATCH);
    assign close_upper = port_at[1][offset] && (port_kind[1] != RSP_MATCH);

    always_comb begin
      if (cleared) begin
        window_new[offset] = 2'b00;
      end else if (close_lower) begin
        window_new[offset] = {1'b1, port_matched[0]};
      end else if (close_upper) begin
        window_new[offset] = {1'b1, port_matched[1]};
      end else begin
        window_new[offset] = window_now[offset];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      window_q[0] <= 2'b00;
      window_q[1] <= 2'b00;
    end else if (step_two) begin
      window_q[0] <= window_new[2];
      window_q[1] <= window_new[3];
    end else if (step_one) begin
      window_q[0] <= window_new[1];
      window_q[1] <= window_new[2];
    end else begin
      window_q[0] <= window_new[0];
      window_q[1] <= window_new[1];
    end
  end

  // Whether the scan and the number after it have rows in the buffer is
  // kept the same way. A list starts with an append to an empty list and
  // ends with the pop of its last row. An append that meets the pop of the
  // last row starts the list again, so the start wins.
  logic [3:0] listed_now;
  logic [3:0] listed_new;

  assign listed_now[0] = listed_q[0];
  assign listed_now[1] = listed_q[1];
  assign listed_now[2] = (|ahead_hit[0][0]) || (|ahead_hit[1][0]);
  assign listed_now[3] = (|ahead_hit[0][1]) || (|ahead_hit[1][1]);

  for (genvar offset = 0; offset < 4; offset++) begin : g_listed
    logic started;
    logic ended;

    assign started = (list_start[0] && port_at[0][offset]) || (list_start[1] && port_at[1][offset]);

    if (offset == 0) begin : g_scan_end
      assign ended = scan_pop && scan_last_row;
    end else if (offset == 1) begin : g_next_end
      assign ended = next_pop && next_last_row;
    end else begin : g_no_end
      assign ended = 1'b0;
    end

    assign listed_new[offset] = started || (listed_now[offset] && !ended);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      listed_q <= 2'b00;
    end else if (step_two) begin
      listed_q <= listed_new[3:2];
    end else if (step_one) begin
      listed_q <= listed_new[2:1];
    end else begin
      listed_q <= listed_new[1:0];
    end
  end

  assert property (@(posedge clk) disable iff (flush || !reset_seen)
    (listed_q[0] == ((|scan_hit[0]) || (|scan_hit[1]))) && (listed_q[1] == ((|next_hit[0]) || (|next_hit[1]))));

  // A buffer entry taken in this cycle learns its place from its port
  for (genvar port = 0; port < 2; port++) begin : g_port_at
    always_comb begin
      if (step_two) begin
        port_at_scan[port] = port_at[port][2];
        port_at_next[port] = port_at[port][3];
      end else if (step_one) begin
        port_at_scan[port] = port_at[port][1];
        port_at_next[port] = port_at[port][2];
      end else begin
        port_at_scan[port] = port_at[port][0];
        port_at_next[port] = port_at[port][1];
      end
    end
  end

  // ==========================================================================
  // Buffer links and free entries
  // ==========================================================================

  // Each row entry keeps its sequence number. The head of a list is the
  // entry marked first, and the tail is the one without a successor, so both
  // are found by comparing numbers. A tail popped in the same cycle is still
  // linked, which is harmless because the entry is free from then on.
  for (genvar port = 0; port < 2; port++) begin : g_links
    localparam int LOWER = 2 * port;
    localparam int UPPER = 2 * port + 1;

    logic [63:0] link_base;
    logic [63:0] tail_lower;
    logic [63:0] tail_upper;
    logic [63:0] link_select;
    logic [63:0] take_select;
    logic [63:0] release_select;
    logic [63:0] first_select;
    logic [63:0] free_q;
    logic [63:0] free_below;
    logic [63:0] free_first;
    logic [5:0]  next [64];
    logic [5:0]  scan_address;
    logic [5:0]  next_address;
    logic [5:0]  scan_successor;
    logic [5:0]  next_successor;
    logic [63:0] scan_follow;
    logic [63:0] next_follow;
    logic        tail_popped;
    logic        list_empty;

    // Heads of the scan and the number after it, with their addresses and
    // successors, are found from flops. The token only picks one late.
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_pop_bit
      logic [63:0] address_bit;
      logic [63:0] next_bit;

      for (genvar entry = 0; entry < 64; entry++) begin : g_column
        assign address_bit[entry] = ((entry >> bit_index) & 1) != 0;
        assign next_bit[entry]    = next[entry][bit_index];
      end

      assign free_head[port][bit_index] = |(free_first & address_bit);
      assign scan_address[bit_index]    = |(scan_hit[port] & address_bit);
      assign next_address[bit_index]    = |(next_hit[port] & address_bit);
      assign scan_successor[bit_index]  = |(scan_hit[port] & next_bit);
      assign next_successor[bit_index]  = |(next_hit[port] & next_bit);
    end

    assign scan_more[port]   = |(scan_hit[port] & linked[port]);
    assign next_more[port]   = |(next_hit[port] & linked[port]);
    assign pop_address[port] = next_token ? next_address : scan_address;

    assign scan_follow    = scan_more[port] ? select_entry(scan_successor) : '0;
    assign next_follow    = next_more[port] ? select_entry(next_successor) : '0;
    assign first_select   = ({64{scan_pop}} & scan_follow) | ({64{next_pop}} & next_follow);
    assign release_select = ({64{scan_pop}} & scan_hit[port]) | ({64{next_pop}} & next_hit[port]);
    assign take_select    = port_append[port] ? free_first : '0;

    // The tail search compares every entry with both lanes of the port, so
    // the port's take only selects the result. It is an AND-OR rather than a
    // multiplexer, which synthesis would turn back into one late compare. A
    // tail popped in this cycle is the list's only entry, which a compare
    // with the popped number finds.
    logic append_lower;
    logic append_upper;

    assign append_lower = port_take[LOWER] && (kind[LOWER] != RSP_DONE);
    assign append_upper = port_take[UPPER] && (kind[UPPER] != RSP_DONE);
    assign link_select  = ({64{append_lower}} & link_base & tail_lower) | ({64{append_upper}} & link_base & tail_upper);
    assign tail_popped  = (scan_pop && (|scan_hit[port]) && !scan_more[port]
                           && ((port_take[LOWER] && lane_is_scan[LOWER]) || (port_take[UPPER] && lane_is_scan[UPPER])))
                       || (next_pop && (|next_hit[port]) && !next_more[port]
                           && ((port_take[LOWER] && lane_is_next[LOWER]) || (port_take[UPPER] && lane_is_next[UPPER])));
    assign list_empty   = (port_take[LOWER] && !(|(link_base & tail_lower)))
                       || (port_take[UPPER] && !(|(link_base & tail_upper)))
                       || tail_popped;
    assign list_start[port] = port_append[port] && list_empty;

    // Lowest free entry, one-hot from a prefix OR so that the take needs no
    // encoder and decoder. An entry popped in this cycle is offered from the
    // next one, which keeps the pop out of the search.
    always_comb begin
      free_below = {free_q[62:0], 1'b0};
      for (int shift = 1; shift < 64; shift = shift * 2) begin
        free_below = free_below | (free_below << shift);
      end
    end

    assign free_first = free_q & ~free_below;

    always_ff @(posedge clk) begin
      if (flush) begin
        free_q <= '1;
      end else begin
        free_q <= (free_q & ~take_select) | release_select;
      end
    end

    for (genvar entry = 0; entry < 64; entry++) begin : g_entry
      logic [6:0] seq_q;
      logic [5:0] next_q;
      logic       linked_q;
      logic       first_q;

      assign link_base[entry]  = !free_q[entry] && !linked_q;
      assign tail_lower[entry] = (seq_q == seq[LOWER]);
      assign tail_upper[entry] = (seq_q == seq[UPPER]);

      // Whether the entry belongs to the scan or the number after it is kept
      // in two flops and moved with the scan. One compare finds the two
      // numbers after those, since they differ in parity.
      logic at_scan_q;
      logic at_next_q;
      logic ahead_match;
      logic at_ahead [2];

      assign ahead_match = (seq_q[6:1] == (seq_q[0] ? odd_index : even_index));
      assign at_ahead[0] = ahead_match && (seq_q[0] == ahead_q[0]);
      assign at_ahead[1] = ahead_match && (seq_q[0] != ahead_q[0]);

      assign ahead_hit[port][0][entry] = first_q && at_ahead[0];
      assign ahead_hit[port][1][entry] = first_q && at_ahead[1];

      always_ff @(posedge clk) begin
        if (take_select[entry]) begin
          at_scan_q <= port_at_scan[port];
          at_next_q <= port_at_next[port];
        end else if (step_two) begin
          at_scan_q <= at_ahead[0];
          at_next_q <= at_ahead[1];
        end else if (step_one) begin
          at_scan_q <= at_next_q;
          at_next_q <= at_ahead[0];
        end
      end

      assign scan_hit[port][entry] = first_q && at_scan_q;
      assign next_hit[port][entry] = first_q && at_next_q;

      // Plain enables rather than clock gates. A gate's enable must settle
      // before the gate's own early clock edge, which cost the select logic
      // 130 ps at the first clock tree, far more than six flops save.
      always_ff @(posedge clk) begin
        if (take_select[entry]) begin
          seq_q <= port_seq[port];
        end
        if (link_select[entry]) begin
          next_q <= free_head[port];
        end
      end

      always_ff @(posedge clk) begin
        if (flush) begin
          linked_q <= 1'b0;
          first_q  <= 1'b0;
        end else begin
          if (link_select[entry]) begin
            linked_q <= 1'b1;
          end else if (take_select[entry]) begin
            linked_q <= 1'b0;
          end
          if (take_select[entry]) begin
            first_q <= list_empty;
          end else if (first_select[entry]) begin
            first_q <= 1'b1;
          end else if (release_select[entry]) begin
            first_q <= 1'b0;
          end
        end
      end

      assign next[entry]         = next_q;
      assign linked[port][entry] = linked_q;
    end

    // Match credits keep a free entry for every match that can arrive
    assert property (@(posedge clk) disable iff (flush || !reset_seen) !port_append[port] || (free_q != 64'd0));
  end

  // ==========================================================================
  // End-of-pass markers
  // ==========================================================================

  // A bank answers markers in order, so its n-th answer belongs to slot n mod 4
  logic [1:0] eop_lane;

  always_comb begin
    eop_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (eop_here[lane]) begin
        eop_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      marker_alloc_q  <= 3'd0;
      marker_scan_q   <= 3'd0;
      marker_retire_q <= 3'd0;
      open_join_q     <= JOIN_INNER;
      for (int lane = 0; lane < 4; lane++) begin
        answer_q[lane] <= 2'd0;
      end
    end else begin
      if (marker_alloc) begin
        marker_alloc_q <= marker_alloc_q + 3'd1;
      end
      if (scan_token && scan_end) begin
        marker_scan_q <= marker_scan_q + 3'd1;
      end
      if (marker_retire) begin
        marker_retire_q <= marker_retire_q + 3'd1;
      end
      if (dispatch) begin
        open_join_q <= dispatch_join;
      end
      if (|eop_here) begin
        answer_q[eop_lane] <= answer_q[eop_lane] + 2'd1;
      end
    end
  end

  // One answer a cycle, so the slots share one adder
  logic [1:0]  answer_slot;
  logic [32:0] answer_sum;
  logic [31:0] answer_count;

  assign answer_slot  = answer_q[eop_lane];
  assign answer_sum   = {1'b0, slot_count_q[answer_slot]} + {1'b0, data[eop_lane][31:0]};
  assign answer_count = answer_sum[32] ? 32'hFFFF_FFFF : answer_sum[31:0];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic answer;

    assign answer = (|eop_here) && (answer_slot == 2'(slot));

    always_ff @(posedge clk) begin
      if (flush) begin
        slot_mask_q[slot] <= 4'd0;
      end else if (marker_alloc && (marker_alloc_q[1:0] == 2'(slot))) begin
        slot_mask_q[slot] <= 4'd0;
      end else if (answer) begin
        slot_mask_q[slot] <= slot_mask_q[slot] | (4'd1 << eop_lane);
      end
    end

    always_ff @(posedge clk) begin
      if (marker_alloc && (marker_alloc_q[1:0] == 2'(slot))) begin
        slot_seq_q[slot]   <= marker_seq;
        slot_join_q[slot]  <= dispatch_join;
        slot_count_q[slot] <= 32'd0;
      end else if (answer) begin
        slot_count_q[slot] <= answer_count;
      end
    end
  end

  assign marker_room  = ((marker_alloc_q - marker_retire_q) != 3'd4);
  assign marker_count = slot_count_q[marker_retire_q[1:0]];

  assert property (@(posedge clk) disable iff (flush || !reset_seen) (marker_alloc_q - marker_retire_q) <= 3'd4);

endmodule
