// ============================================================================
// hje_tb.sv
// Self-checking top-level testbench
// ============================================================================

module hje_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hje_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real    REG_PERIOD_NS  = 5.0;
  localparam real    REG_PHASE_NS   = 1.37;
  localparam int     RESET_SETTLE   = 10;
  localparam int     REG_TIMEOUT    = 400;
  localparam int     REG_ACK_LIMIT  = 16;
  localparam int     READY_LIMIT    = 16;
  localparam longint STALL_LIMIT    = 20000;
  localparam int     QUIET_CYCLES   = 40;
  localparam int     TAGS           = 8;

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG  = 8'h01;
  localparam logic [7:0]  ADDR_CONTROL = 8'h02;
  localparam logic [7:0]  ADDR_STATUS  = 8'h03;
  localparam logic [7:0]  ADDR_BIST    = 8'h04;
  localparam logic [7:0]  ADDR_DROPPED = 8'h05;
  localparam logic [31:0] ID_VALUE     = 32'h484A_4501;

  localparam int STATUS_IDLE    = 0;
  localparam int STATUS_BUSY    = 1;
  localparam int STATUS_DONE    = 2;
  localparam int STATUS_REFUSED = 3;
  localparam int STATUS_DROPPED = 4;
  localparam int STATUS_CHAIN   = 5;

  // Tuple tags select what the row monitor measures
  localparam int TAG_NONE      = 0;
  localparam int TAG_LATENCY   = 1;
  localparam int TAG_WALK_BASE = 2;
  localparam int TAG_WALK_LONG = 3;
  localparam int TAG_OLDEST    = 4;

  // Node word bit that marks a valid next pointer
  localparam int NEXT_VALID_BIT = 122;

  // Result credits, and the match credits of a bank that any probe can take
  localparam int RESULT_CREDITS = 8;
  localparam int MATCH_SHARED   = 28;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                             clk             = 1'b0;
  logic                             rst_n           = 1'b0;
  logic                             reg_clk         = 1'b0;
  logic                             reg_rst_n       = 1'b0;

  logic                             s_tuple_tvalid  = 1'b0;
  logic                             s_tuple_tready;
  logic [255:0]                     s_tuple_tdata   = '0;
  logic                             s_tuple_tuser   = 1'b0;
  logic                             s_tuple_tlast   = 1'b0;

  logic                             m_result_tvalid;
  logic                             m_result_tready = 1'b0;
  logic [127:0]                     m_result_tdata;
  logic [1:0]                       m_result_tuser;
  logic                             m_result_tlast;

  logic                             reg_req         = 1'b0;
  logic                             reg_write       = 1'b0;
  logic [7:0]                       reg_addr        = '0;
  logic [31:0]                      reg_wdata       = '0;
  logic                             reg_ack;
  logic [31:0]                      reg_rdata;

  logic                             test_mode       = 1'b0;
  logic                             scan_en         = 1'b0;
  logic [hje_pkg::SCAN_CHAINS-1:0]  scan_in         = '0;
  logic [hje_pkg::SCAN_CHAINS-1:0]  scan_out;

  hje_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .s_tuple_tvalid  (s_tuple_tvalid),
    .s_tuple_tready  (s_tuple_tready),
    .s_tuple_tdata   (s_tuple_tdata),
    .s_tuple_tuser   (s_tuple_tuser),
    .s_tuple_tlast   (s_tuple_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tuser  (m_result_tuser),
    .m_result_tlast  (m_result_tlast),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string           test_name        = "";
  int              seed             = 1;
  real             period_ns        = 1.0;
  bit              failed           = 1'b0;
  longint          cycle            = 0;
  longint          watchdog_cycles  = 400000;

  hje_ref_model    model;

  // Register values the bench expects
  logic [31:0]     expect_bist_fail = '0;
  logic [5:2]      expect_sticky    = '0;
  logic [31:0]     expect_dropped   = '0;

  // Progress marks for the stall watchdog
  longint          last_accept      = 0;
  longint          last_row         = 0;
  longint          last_reg_ack     = 0;

  // Tuple counts
  longint          accepted_count   = 0;
  longint          first_accept     = -1;
  longint          window_count     = 0;
  longint          tag_accepted [TAGS];

  // Row counts and latencies
  longint          rows_checked     = 0;
  longint          end_rows         = 0;
  longint          worst_latency [TAGS];
  longint          last_latency  [TAGS];

  // Reset observation
  int              core_reset_cycles = 0;
  longint          core_release      = 0;
  int              reg_reset_cycles  = 0;
  longint          ready_high_count  = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Separate generators keep the stimulus independent of sink and filler draws
  logic [63:0] sink_state   = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] filler_state = 64'h8CB9_2BA7_2F3D_8DD7;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    /*verilator no_inline_task*/
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [63:0] filler64();
    filler_state = xorshift(filler_state);
    return filler_state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Odd phase keeps the two clocks from sharing edges
  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Tuple source
  // ==========================================================================
  typedef struct {
    logic [255:0] data;
    bit           build;
    bit           last;
    int           gap;
    int           tag;
  } stim_t;

  // Module functions are inlined at every call, which made the bench too large to compile.
  // Stimulus helpers are class methods, since those are compiled once.
  class tuple_stimulus;
    logic [63:0] state;
    stim_t       items [$];
    int          gap_percent;
    int          gap_longest;

    function new(logic [63:0] seed_value);
      state       = seed_value;
      gap_percent = 0;
      gap_longest = 4;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function void push(logic [255:0] data, bit is_build, bit last, int tag);
      stim_t item;
      item.data  = data;
      item.build = is_build;
      item.last  = last;
      item.tag   = tag;
      item.gap   = chance(gap_percent) ? 1 + below(gap_longest) : 0;
      items.push_back(item);
    endfunction

    // Standard layout: key in column 0, row id in column 1, payload in columns 2 and 3
    function logic [255:0] standard_tuple(logic [63:0] key, logic [47:0] rowid,
                                          logic [63:0] p0, logic [63:0] p1);
      logic [63:0] noise;
      noise = next();
      return {p1, p0, noise[15:0], rowid, key};
    endfunction

    function void build(logic [63:0] key, logic [47:0] rowid, bit last);
      push(standard_tuple(key, rowid, next(), next()), 1'b1, last, TAG_NONE);
    endfunction

    function void probe(logic [63:0] key, bit last, int tag);
      logic [63:0] rowid;
      rowid = next();
      push(standard_tuple(key, rowid[47:0], next(), next()), 1'b0, last, tag);
    endfunction

    // A key in a given bank, and in a given bucket unless bucket is negative
    function logic [63:0] find_key(int bank, int bucket);
      logic [63:0] key;
      logic [31:0] hash;
      forever begin
        key  = next();
        hash = key_hash(key);
        if (int'(hash[1:0]) == bank && (bucket < 0 || int'(hash[11:2]) == bucket)) begin
          return key;
        end
      end
    endfunction

    // Columns read by the key keep the source bits up to the widest field, all else is random
    function logic [255:0] keyed_tuple(logic [31:0] config_word, logic [255:0] source);
      logic [255:0] tuple;
      int           widest;
      for (int col = 0; col < 4; col++) begin
        widest = 0;
        for (int field = 0; field < 4; field++) begin
          if (field_column(config_word, field) == col && field_width(config_word, field) > widest) begin
            widest = field_width(config_word, field);
          end
        end
        tuple[64*col +: 64] = (column(source, col) & low_mask(widest)) | (next() & ~low_mask(widest));
      end
      return tuple;
    endfunction

    function logic [255:0] random_tuple();
      return {next(), next(), next(), next()};
    endfunction

    function logic [31:0] random_config(logic [1:0] join_type);
      int codes [4];
      int total;
      do begin
        total = 0;
        for (int field = 0; field < 4; field++) begin
          codes[field] = chance(8) ? 5 + below(3) : below(5);
          total += width_bits(3'(codes[field]));
        end
      end while (total < 16);
      return make_config(below(4), codes[0], below(4), codes[1], below(4), codes[2],
                         below(4), codes[3], below(4), below(4), below(4), join_type);
    endfunction

    function void shuffle_items(ref stim_t list [$]);
      stim_t item;
      int    pick;
      for (int index = list.size() - 1; index > 0; index--) begin
        pick        = below(index + 1);
        item        = list[index];
        list[index] = list[pick];
        list[pick]  = item;
      end
    endfunction

    // Pool keys get 0, 1 or many builds, and most probes follow the builds
    function void random_pass(logic [31:0] config_word, int keys, bit last);
      logic [255:0] pool [$];
      stim_t        early [$];
      stim_t        late  [$];
      stim_t        item;
      int           builds;
      int           probes;
      int           pick;

      for (int index = 0; index < keys; index++) begin
        pool.push_back(random_tuple());
      end

      foreach (pool[index]) begin
        pick   = below(100);
        builds = (pick < 25) ? 0 : (pick < 60) ? 1 : 2 + below(11);
        for (int copy = 0; copy < builds; copy++) begin
          item.data  = keyed_tuple(config_word, pool[index]);
          item.build = 1'b1;
          early.push_back(item);
        end
        probes = 1 + below(3);
        for (int copy = 0; copy < probes; copy++) begin
          item.data  = keyed_tuple(config_word, pool[index]);
          item.build = 1'b0;
          if (chance(30)) begin
            early.push_back(item);
          end else begin
            late.push_back(item);
          end
        end
      end

      shuffle_items(early);
      shuffle_items(late);
      foreach (late[index]) begin
        early.push_back(late[index]);
      end
      foreach (early[index]) begin
        push(early[index].data, early[index].build, last && index == early.size() - 1, TAG_NONE);
      end
    endfunction

    // Ten builds per key, four keys per bank, probed round the banks
    function void many_to_many(bit last);
      logic [63:0] keys [4][4];
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < 4; index++) begin
          keys[bank][index] = find_key(bank, -1);
        end
      end
      for (int copy = 0; copy < 10; copy++) begin
        for (int index = 0; index < 4; index++) begin
          for (int bank = 0; bank < 4; bank++) begin
            build(keys[bank][index], 48'(100 * bank + 10 * index + copy), 1'b0);
          end
        end
      end
      for (int round = 0; round < 3; round++) begin
        for (int index = 0; index < 4; index++) begin
          for (int bank = 0; bank < 4; bank++) begin
            probe(keys[bank][index], last && round == 2 && index == 3 && bank == 3, TAG_NONE);
          end
        end
      end
    endfunction

  endclass

  tuple_stimulus stim = new(64'h9E37_79B9_7F4A_7C15);

  typedef enum int {DRIVE_IDLE, DRIVE_GAP, DRIVE_VALID} drive_state_t;

  stim_t        drive_item;
  drive_state_t drive_state   = DRIVE_IDLE;
  int           drive_count   = 0;
  bit           drive_pause   = 1'b0;
  bit           drive_abort   = 1'b0;

  // Valid never depends on ready, and is held until the transfer
  always @(posedge clk) begin : tuple_source
    if (s_tuple_tvalid && s_tuple_tready) begin
      if (core_reset_cycles > RESET_SETTLE) begin
        fail("tuple accepted during core reset");
      end
      model.accept(s_tuple_tdata, s_tuple_tuser, s_tuple_tlast, cycle, drive_item.tag);
      accepted_count++;
      window_count++;
      tag_accepted[drive_item.tag]++;
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      drive_state = DRIVE_IDLE;
    end

    if (s_tuple_tready) begin
      ready_high_count++;
      if (core_reset_cycles > RESET_SETTLE) begin
        fail("s_tuple_tready high during core reset");
      end
    end

    if (drive_abort) begin
      drive_state = DRIVE_IDLE;
    end else if (drive_state == DRIVE_GAP) begin
      drive_count--;
      if (drive_count == 0) begin
        drive_state = DRIVE_VALID;
      end
    end else if (drive_state == DRIVE_IDLE && !drive_pause && stim.items.size() != 0) begin
      drive_item  = stim.items.pop_front();
      drive_count = drive_item.gap;
      drive_state = (drive_item.gap > 0) ? DRIVE_GAP : DRIVE_VALID;
    end

    if (drive_state == DRIVE_VALID) begin
      s_tuple_tvalid <= 1'b1;
      s_tuple_tdata  <= drive_item.data;
      s_tuple_tuser  <= drive_item.build;
      s_tuple_tlast  <= drive_item.last;
    end else begin
      s_tuple_tvalid <= 1'b0;
      s_tuple_tdata  <= {filler64(), filler64(), filler64(), filler64()};
      s_tuple_tuser  <= filler_state[0];
      s_tuple_tlast  <= filler_state[1];
    end
  end

  // ==========================================================================
  // Row sink and checker
  // ==========================================================================
  int           ready_percent = 100;
  bit           sink_hold     = 1'b1;
  bit           stream_watch  = 1'b0;
  bit           stream_open   = 1'b0;
  int           stream_left   = 0;
  logic         held_valid    = 1'b0;
  logic [127:0] held_data     = '0;
  logic [1:0]   held_kind     = '0;
  logic         held_last     = 1'b0;
  int           loose_rows    = 0;

  function automatic void check_row();
    row_t   row;
    longint latency;

    // A probe over corrupt tables is matched by its payload P0 alone, and
    // gives at most one row per node that its walk can visit
    while (model.expected.size() != 0 && model.expected[0].unchecked) begin
      if (m_result_tuser !== ROW_END && m_result_tdata[63:0] === model.expected[0].data[63:0]) begin
        loose_rows++;
        rows_checked++;
        if (loose_rows > WALK_LIMIT) begin
          fail($sformatf("probe %0d over corrupt tables gives more than %0d rows", model.expected[0].probe,
                         WALK_LIMIT));
        end
        return;
      end
      void'(model.expected.pop_front());
      loose_rows = 0;
    end

    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected row kind %0d data %h last %0d", m_result_tuser, m_result_tdata,
                     m_result_tlast));
      return;
    end

    row = model.expected.pop_front();
    if (m_result_tuser !== row.kind || m_result_tdata !== row.data || m_result_tlast !== row.last) begin
      fail($sformatf("row %0d (pass %0d, probe %0d) is kind %0d data %h last %0d, expected kind %0d data %h last %0d",
                     rows_checked, row.pass, row.probe, m_result_tuser, m_result_tdata, m_result_tlast,
                     row.kind, row.data, row.last));
      return;
    end

    rows_checked++;
    if (row.kind == ROW_END) begin
      end_rows++;
      expect_dropped = row.data[31:0];
      if (row.data[31:0] != 0) begin
        expect_sticky[STATUS_DROPPED] = 1'b1;
      end
    end

    if (row.tag != TAG_NONE) begin
      latency = cycle - row.accepted;
      last_latency[row.tag] = latency;
      if (latency > worst_latency[row.tag]) begin
        worst_latency[row.tag] = latency;
      end
    end
  endfunction

  always @(posedge clk) begin : row_sink
    // Rows held back in the engine must leave one per cycle once the sink is ready
    if (stream_watch && m_result_tready && stream_left > 0) begin
      if (m_result_tvalid) begin
        stream_open = 1'b1;
        stream_left--;
      end else if (stream_open) begin
        fail($sformatf("no row in a ready cycle with %0d held rows still to leave", stream_left));
      end
    end

    if (m_result_tvalid && m_result_tready) begin
      check_row();
      last_row = cycle;
    end

    if (m_result_tvalid && core_reset_cycles > RESET_SETTLE) begin
      fail("m_result_tvalid high during core reset");
    end

    // A row offered and not taken must stay as it is
    if (held_valid && rst_n && core_reset_cycles == 0) begin
      if (!m_result_tvalid || m_result_tdata !== held_data || m_result_tuser !== held_kind ||
          m_result_tlast !== held_last) begin
        fail("row withdrawn or changed before its transfer");
      end
    end
    held_valid = m_result_tvalid && !m_result_tready;
    held_data  = m_result_tdata;
    held_kind  = m_result_tuser;
    held_last  = m_result_tlast;

    sink_state = xorshift(sink_state);
    if (sink_hold) begin
      m_result_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_result_tready <= 1'b1;
    end else begin
      m_result_tready <= (sink_state[38:32] % 7'd100) < 7'(ready_percent);
    end
  end

  // ==========================================================================
  // Watchdogs and reset observation
  // ==========================================================================
  always @(posedge clk) begin : watchdog
    longint progress;
    progress = last_accept;
    if (last_row > progress) begin
      progress = last_row;
    end
    if (last_reg_ack > progress) begin
      progress = last_reg_ack;
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
    end
    if (cycle - progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d rows expected, %0d tuples queued",
                     STALL_LIMIT, model.expected.size(), stim.items.size()));
    end
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
  end

  always @(posedge reg_clk) begin : reg_reset_watch
    if (reg_ack && reg_reset_cycles > 6) begin
      fail("reg_ack high during register-port reset");
    end
    reg_reset_cycles <= reg_rst_n ? 0 : reg_reset_cycles + 1;
  end

  // ==========================================================================
  // Register port host
  // ==========================================================================
  longint reg_start_cycle = 0;
  bit     reg_busy        = 1'b0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int          waited;
    int          limit;
    logic [63:0] filler;
    @(posedge reg_clk);
    while (reg_busy) begin
      @(posedge reg_clk);
    end
    reg_busy         = 1'b1;
    reg_addr        <= address;
    reg_write       <= write;
    reg_wdata       <= data;
    reg_req         <= 1'b1;
    reg_start_cycle  = cycle;

    // The acknowledge bound holds only with the core out of reset
    limit  = (rst_n && cycle - core_release > 40) ? REG_ACK_LIMIT : REG_TIMEOUT;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("register access to %h got no acknowledge in %0d reg_clk cycles", address, limit));
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req  <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("acknowledge of register %h stayed high", address));
      end
    end while (reg_ack);
    last_reg_ack = cycle;

    // Address and data are free between accesses
    filler = filler64();
    reg_addr  <= filler[7:0];
    reg_wdata <= filler[63:32];
    reg_write <= filler[40];
    reg_busy   = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== wanted) begin
      fail($sformatf("%s reads %h, expected %h", name, value, wanted));
    end
  endtask

  task automatic write_config(input logic [31:0] value);
    reg_write_word(ADDR_CONFIG, value);
    model.write_config(value);
  endtask

  task automatic check_status(input bit idle, input string when);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_IDLE] !== idle || value[STATUS_BUSY] !== 1'b0 ||
        value[5:2] !== expect_sticky || value[31:6] !== '0) begin
      fail($sformatf("STATUS %s reads %h, expected idle %0d, busy 0, sticky bits 5:2 = %b",
                     when, value, idle, expect_sticky));
    end
  endtask

  task automatic check_registers();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONFIG, model.config_reg, "CONFIG");
    reg_expect(ADDR_CONTROL, '0, "CONTROL");
    check_status(1'b1, "at rest");
    reg_expect(ADDR_BIST, expect_bist_fail, "BIST_FAIL");
    reg_expect(ADDR_DROPPED, expect_dropped, "DROPPED");
    reg_write_word(8'h06, 32'hFFFF_FFFF);
    reg_expect(8'h06, '0, "unmapped address 06");
    reg_expect(8'hFF, '0, "unmapped address FF");
    reg_write_word(ADDR_STATUS, '0);
    check_status(1'b1, "after writing zero");
    reg_expect(ADDR_CONFIG, model.config_reg, "CONFIG after writes elsewhere");
  endtask

  task automatic clear_sticky();
    reg_write_word(ADDR_STATUS, 32'h0000_003C);
    expect_sticky = '0;
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Every queued tuple taken and every expected row seen, then a quiet spell
  task automatic drain();
    while (stim.items.size() != 0 || drive_state != DRIVE_IDLE || model.expected.size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  task automatic wait_ready();
    for (int waited = 0; !s_tuple_tready; waited++) begin
      if (waited > READY_LIMIT) begin
        fail($sformatf("s_tuple_tready still low %0d cycles after the core reset", READY_LIMIT));
      end
      @(negedge clk);
    end
  endtask

  // A tuple offered across a core reset must go in once ready rises
  task automatic wait_first_tuple(input longint count_before);
    for (int waited = 0; accepted_count == count_before; waited++) begin
      if (waited > READY_LIMIT + 1) begin
        fail($sformatf("tuple offered after the core reset not taken in %0d cycles", READY_LIMIT + 1));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_accepted(input longint count);
    while (accepted_count < count) begin
      @(negedge clk);
    end
  endtask

  task automatic set_traffic(input int gaps, input int ready);
    stim.gap_percent = gaps;
    ready_percent = ready;
  endtask

  // ==========================================================================
  // Standard layout
  // ==========================================================================
  function automatic logic [31:0] standard_config(logic [1:0] join_type);
    return make_config(0, 4, 0, 0, 0, 0, 0, 0, 1, 2, 3, join_type);
  endfunction

  // ==========================================================================
  // BIST helpers
  // ==========================================================================
  function automatic string macro_path(int index);
    int bank;
    int slot;
    if (index >= 28) begin
      case (index)
        28:      return "u_front.u_stage0.u_macro";
        29:      return "u_front.u_stage1.u_macro";
        30:      return "u_front.u_match0.u_macro";
        default: return "u_front.u_match1.u_macro";
      endcase
    end
    bank = index / 7;
    slot = index % 7;
    if (slot < 4) begin
      return $sformatf("u_bank%0d.u_node%0d.u_macro", bank, slot);
    end
    if (slot == 4) begin
      return $sformatf("u_bank%0d.u_head.u_macro", bank);
    end
    return $sformatf("u_bank%0d.u_key%0d.u_macro", bank, slot - 5);
  endfunction

  bit bist_started = 1'b0;

  // Starts BIST and polls STATUS until done, giving the cycles from the start write
  task automatic run_bist(input bit offer_pass, output longint cycles, output bit ready_stayed_low);
    logic [31:0] value;
    longint      start_cycle;
    longint      ready_at_start;
    longint      ready_at_busy;
    longint      poll_ready;

    // Done is sticky, so an earlier run's bit would end the poll at once
    reg_write_word(ADDR_STATUS, 32'd1 << STATUS_DONE);
    expect_sticky[STATUS_DONE] = 1'b0;

    reg_write_word(ADDR_CONTROL, 32'd1);
    start_cycle      = reg_start_cycle;
    ready_at_start   = ready_high_count;
    ready_at_busy    = ready_at_start;
    expect_bist_fail = '0;
    bist_started     = 1'b1;

    // Tuples offered while BIST runs must wait for its end and its table clear
    if (offer_pass) begin
      stim.random_pass(model.config_reg, 60, 1'b1);
      for (int index = 0; index < 200; index++) begin
        stim.probe(stim.next(), index == 199, TAG_NONE);
      end
    end

    forever begin
      poll_ready = ready_high_count;
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_REFUSED]) begin
        fail($sformatf("BIST refused, STATUS %h", value));
      end
      if (value[STATUS_DONE]) begin
        break;
      end
      if (value[STATUS_BUSY]) begin
        ready_at_busy = poll_ready;
      end else if (cycle - start_cycle > 200) begin
        fail($sformatf("STATUS %h shows BIST neither busy nor done", value));
      end
    end
    cycles           = cycle - start_cycle;
    ready_stayed_low = (ready_at_busy == ready_at_start);
    bist_started     = 1'b0;
    expect_sticky[STATUS_DONE] = 1'b1;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    logic [63:0] keys [$];
    bit          used [logic [63:0]];
    logic [63:0] key;
    real         rate;

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);

    // Queue every pass before the first tuple leaves, so the source never idles
    drive_pause = 1'b1;
    for (int pass = 0; pass < 3; pass++) begin
      keys.delete();
      used.delete();
      while (keys.size() < 1000) begin
        key = stim.next();
        if (!used.exists(key)) begin
          used[key] = 1'b1;
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        stim.build(keys[index], 48'(pass * 4096 + index), 1'b0);
      end
      for (int index = 0; index < 1000; index++) begin
        stim.probe(keys[stim.below(1000)], index == 999, TAG_NONE);
      end
    end

    first_accept = -1;
    window_count = 0;
    wait_cycles(1);
    drive_pause = 1'b0;
    drain();

    rate = real'(window_count) / real'(last_accept - first_accept + 1);
    $display("FIGURE tuples_per_cycle %0.4f", rate);
    $display("workload: %0d tuples in cycles %0d to %0d, %0d rows", window_count, first_accept,
             last_accept, rows_checked);
  endtask

  // ==========================================================================
  // Test: latency and walk step
  // ==========================================================================
  bit bucket_taken [4][1024];

  function automatic logic [63:0] free_key(int bank);
    logic [63:0] key;
    do begin
      key = stim.find_key(bank, -1);
    end while (bucket_taken[bank][bucket_of(key)]);
    bucket_taken[bank][bucket_of(key)] = 1'b1;
    return key;
  endfunction

  task automatic test_latency();
    logic [63:0] single [4][16];
    logic [63:0] base_key;
    logic [63:0] tail_key;
    logic [63:0] key;
    logic [63:0] chain_key;
    int          tail_bucket;
    real         step;

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    foreach (bucket_taken[bank, bucket]) begin
      bucket_taken[bank][bucket] = 1'b0;
    end

    // One-node chains, each in its own bucket
    for (int index = 0; index < 16; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        single[bank][index] = free_key(bank);
        stim.build(single[bank][index], 48'(16 * bank + index), 1'b0);
      end
    end

    // Walk chains in bank 1: one node, and 64 nodes with the match oldest
    base_key    = free_key(1);
    tail_key    = free_key(1);
    tail_bucket = bucket_of(tail_key);
    stim.build(base_key, 48'h0000_0B45_E000, 1'b0);
    stim.build(tail_key, 48'h0000_7A11_0000, 1'b0);
    for (int index = 0; index < 63; index++) begin
      do begin
        key = stim.find_key(1, tail_bucket);
      end while (key == tail_key);
      stim.build(key, 48'(index), 1'b0);
    end
    drain();

    // Hits alone
    for (int bank = 0; bank < 4; bank++) begin
      stim.probe(single[bank][0], 1'b0, TAG_LATENCY);
      drain();
      $display("latency alone, bank %0d: %0d cycles", bank, last_latency[TAG_LATENCY]);
    end

    // Hits back to back over the four banks
    for (int index = 1; index < 16; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        stim.probe(single[bank][index], 1'b0, TAG_LATENCY);
      end
    end
    drain();

    stim.probe(base_key, 1'b0, TAG_WALK_BASE);
    drain();
    stim.probe(tail_key, 1'b0, TAG_WALK_LONG);
    drain();
    stim.build(stim.next(), 48'd0, 1'b1);
    drain();

    step = real'(last_latency[TAG_WALK_LONG] - last_latency[TAG_WALK_BASE]) / 63.0;
    $display("walk: one node %0d cycles, 64 nodes %0d cycles", last_latency[TAG_WALK_BASE],
             last_latency[TAG_WALK_LONG]);
    $display("FIGURE probe_latency_cycles %0d", worst_latency[TAG_LATENCY]);
    $display("FIGURE walk_step_cycles %0.2f", step);

    // Longest legal chain, walked by twelve probes at once
    chain_key = stim.find_key(0, -1);
    for (int index = 0; index < BANK_NODES; index++) begin
      stim.build(chain_key, 48'(index), 1'b0);
    end
    drain();
    for (int index = 0; index < 12; index++) begin
      stim.probe(chain_key, index == 11, TAG_NONE);
    end
    drain();
  endtask

  // ==========================================================================
  // Test: join kinds
  // ==========================================================================
  task automatic test_joins();
    logic [1:0] order [4];
    logic [1:0] join_type;
    int         pick;

    for (int index = 0; index < 4; index++) begin
      order[index] = 2'(index);
    end
    for (int index = 3; index > 0; index--) begin
      pick         = stim.below(index + 1);
      join_type    = order[index];
      order[index] = order[pick];
      order[pick]  = join_type;
    end

    // Each kind on the standard layout, then on a random layout
    foreach (order[index]) begin
      join_type = order[index];
      set_traffic(25, 70);
      write_config(standard_config(join_type));
      stim.random_pass(standard_config(join_type), 40, 1'b1);
      drain();
      write_config(stim.random_config(join_type));
      stim.random_pass(model.config_reg, 40, 1'b1);
      drain();
    end

    // Ten builds per key in every bank, so four banks answer at once
    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    stim.many_to_many(1'b1);
    drain();
    write_config(standard_config(JOIN_LEFT));
    set_traffic(0, 60);
    stim.many_to_many(1'b1);
    drain();
  endtask

  // ==========================================================================
  // Test: oldest probe, buffered rows and context reuse
  // ==========================================================================
  // Probes are queued behind a sink held low until every walk has ended. With
  // no more numbers than rows, all their rows must then leave back to back,
  // because a probe without rows retires in the cycle of another probe's row.
  // Staging is read one number a cycle, so more numbers than rows leave gaps.
  task automatic held_stream(input logic [1:0] join_type, input bit hits, input int misses, input bit gapless);
    logic [63:0] keys [4][10];

    write_config(standard_config(join_type));
    set_traffic(0, 100);
    for (int index = 0; index < 10; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        keys[bank][index] = stim.find_key(bank, -1);
        stim.build(keys[bank][index], 48'(10 * bank + index), 1'b0);
        stim.build(keys[bank][index], 48'(100 + 10 * bank + index), 1'b0);
      end
    end
    drain();

    sink_hold = 1'b1;
    for (int index = 0; index < 10; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (hits) begin
          stim.probe(keys[bank][index], misses == 0 && index == 9 && bank == 3, TAG_NONE);
        end
        for (int copy = 0; copy < misses; copy++) begin
          stim.probe(stim.next(), index == 9 && bank == 3 && copy == misses - 1, TAG_NONE);
        end
      end
    end
    while (stim.items.size() != 0 || drive_state != DRIVE_IDLE) begin
      @(negedge clk);
    end
    wait_cycles(600);

    stream_left  = model.expected.size();
    stream_open  = 1'b0;
    stream_watch = gapless;
    sink_hold    = 1'b0;
    drain();
    stream_watch = 1'b0;
  endtask

  // A parked probe holds its own lane while no result credit is free, but a
  // match of the probe waiting at the scan behind it must go to the match
  // buffer. Misses to that bank then need only sequence numbers, so all of
  // them are taken while the sink is still held low.
  task automatic scan_behind_park();
    logic [63:0] filler;
    logic [63:0] parked;
    logic [63:0] waiting;
    int          refused;

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    filler = stim.find_key(0, -1);
    for (int copy = 0; copy < 8; copy++) begin
      stim.build(filler, 48'(copy), 1'b0);
    end
    parked = stim.find_key(1, -1);
    stim.build(parked, 48'h0000_0000_0A11, 1'b0);
    for (int index = 0; index < 63; index++) begin
      stim.build(key_in_bucket(1, bucket_of(parked), parked), 48'(100 + index), 1'b0);
    end
    waiting = stim.find_key(2, -1);
    stim.build(waiting, 48'h0000_0000_0B22, 1'b0);
    for (int index = 0; index < 20; index++) begin
      stim.build(key_in_bucket(2, bucket_of(waiting), waiting), 48'(200 + index), 1'b0);
    end
    drain();

    sink_hold = 1'b1;
    stim.probe(filler, 1'b0, TAG_NONE);
    stim.probe(parked, 1'b0, TAG_NONE);
    stim.probe(waiting, 1'b0, TAG_NONE);
    for (int index = 0; index < 100; index++) begin
      stim.probe(stim.find_key(2, -1), index == 99, TAG_NONE);
    end
    wait_cycles(800);
    refused = stim.items.size() + ((drive_state == DRIVE_IDLE) ? 0 : 1);
    if (refused != 0) begin
      fail($sformatf("%0d probes without rows refused while the sink is held", refused));
    end
    sink_hold = 1'b0;
    drain();
  endtask

  // Banks 2 and 3 put a given number of rows into their shared match buffer
  // behind a held sink, while the rows of the oldest probe, in bank 0, wait
  // for result credits. Those rows come first, so that no later row can go
  // direct, and the probe after the oldest has no rows. The next probe's
  // rows join the nearly full buffer, and two probes without rows stand
  // between them and the others, so that they retire together once the
  // sink is released.
  task automatic deep_buffer(input int rows);
    logic [63:0] oldest_key;
    logic [63:0] lower_key;
    logic [63:0] upper_key;
    logic [63:0] last_key;

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    foreach (bucket_taken[bank, bucket]) begin
      bucket_taken[bank][bucket] = 1'b0;
    end
    oldest_key = free_key(0);
    lower_key  = free_key(2);
    upper_key  = free_key(3);
    last_key   = free_key(3);
    for (int copy = 0; copy < RESULT_CREDITS + 4; copy++) begin
      stim.build(oldest_key, 48'(7000 + copy), 1'b0);
    end
    for (int copy = 0; copy < MATCH_SHARED; copy++) begin
      stim.build(lower_key, 48'(7100 + copy), 1'b0);
    end
    for (int copy = 0; copy < rows - MATCH_SHARED; copy++) begin
      stim.build(upper_key, 48'(7200 + copy), 1'b0);
    end
    for (int copy = 0; copy < 3; copy++) begin
      stim.build(last_key, 48'(7300 + copy), 1'b0);
    end
    drain();

    sink_hold = 1'b1;
    stim.probe(oldest_key, 1'b0, TAG_NONE);
    stim.probe(free_key(1), 1'b0, TAG_NONE);
    while (stim.items.size() != 0 || drive_state != DRIVE_IDLE) begin
      @(negedge clk);
    end
    wait_cycles(200);
    stim.probe(lower_key, 1'b0, TAG_NONE);
    stim.probe(upper_key, 1'b0, TAG_NONE);
    stim.probe(free_key(1), 1'b0, TAG_NONE);
    stim.probe(free_key(1), 1'b0, TAG_NONE);
    while (stim.items.size() != 0 || drive_state != DRIVE_IDLE) begin
      @(negedge clk);
    end
    wait_cycles(400);
    stim.probe(last_key, 1'b1, TAG_NONE);
    wait_cycles(200);
    sink_hold = 1'b0;
    drain();
  endtask

  // A long miss in bank 0 is parked at the scan, so staging is read only up
  // to eight numbers past it. A shorter miss in bank 1 holds the scan while
  // six probes without rows complete behind it, and the scan then passes
  // them two a cycle onto a one-node hit whose payload is still unread.
  // Each pass delays the hit by one more cycle, so that its answer arrives
  // in every cycle around the scan's last step, and its row must still
  // carry its own payload.
  task automatic scan_past_payload();
    logic [63:0] parked_key;
    logic [63:0] parked_chain;
    logic [63:0] slow_key;
    logic [63:0] slow_chain;
    logic [63:0] hit_key;
    logic [63:0] empty_keys [6];

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    parked_key   = stim.find_key(0, -1);
    parked_chain = key_in_bucket(0, bucket_of(parked_key), parked_key);
    slow_key     = stim.find_key(1, -1);
    slow_chain   = key_in_bucket(1, bucket_of(slow_key), slow_key);
    hit_key      = stim.find_key(2, -1);
    foreach (empty_keys[index]) begin
      empty_keys[index] = stim.find_key(3, -1);
    end

    for (int delay = 0; delay < 32; delay++) begin
      for (int copy = 0; copy < 20; copy++) begin
        stim.build(parked_chain, 48'(copy), 1'b0);
      end
      for (int copy = 0; copy < 6; copy++) begin
        stim.build(slow_chain, 48'(100 + copy), 1'b0);
      end
      stim.build(hit_key, 48'(200 + delay), 1'b0);
      stim.probe(parked_key, 1'b0, TAG_NONE);
      stim.probe(slow_key, 1'b0, TAG_NONE);
      foreach (empty_keys[index]) begin
        stim.probe(empty_keys[index], 1'b0, TAG_NONE);
      end
      stim.probe(hit_key, 1'b1, TAG_NONE);
      stim.items[stim.items.size() - 1].gap = delay;
      drain();
    end
  endtask

  task automatic test_order();
    logic [63:0] heavy;
    logic [63:0] others [$];
    logic [63:0] tail_key;
    logic [63:0] key;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] pairs [4];
    logic [63:0] oldest_key;
    logic [63:0] partner_key;
    logic [63:0] blocker_key;
    int          tail_bucket;
    int          count;
    longint      oldest_seen;

    // An oldest probe of 40 matches behind a sink held low for 1,000 cycles
    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    heavy = stim.find_key(0, -1);
    for (int copy = 0; copy < 40; copy++) begin
      stim.build(heavy, 48'(copy), 1'b0);
    end
    for (int index = 0; index < 12; index++) begin
      others.push_back(stim.next());
      count = 1 + stim.below(3);
      for (int copy = 0; copy < count; copy++) begin
        stim.build(others[index], 48'(1000 + 10 * index + copy), 1'b0);
      end
    end
    drain();

    sink_hold   = 1'b1;
    oldest_seen = tag_accepted[TAG_OLDEST];
    stim.probe(heavy, 1'b0, TAG_OLDEST);
    for (int index = 0; index < 20; index++) begin
      stim.probe(others[stim.below(12)], 1'b0, TAG_NONE);
    end
    while (tag_accepted[TAG_OLDEST] == oldest_seen) begin
      @(negedge clk);
    end
    wait_cycles(1000);
    sink_hold = 1'b0;
    stim.build(stim.next(), 48'd0, 1'b1);
    drain();

    // A many-match probe that becomes oldest with its rows buffered
    tail_key    = stim.find_key(0, -1);
    tail_bucket = bucket_of(tail_key);
    stim.build(tail_key, 48'h0000_0000_7A11, 1'b0);
    for (int index = 0; index < 64; index++) begin
      do begin
        key = stim.find_key(0, tail_bucket);
      end while (key == tail_key);
      stim.build(key, 48'(index), 1'b0);
    end
    second = stim.find_key(1, -1);
    third  = stim.find_key(0, -1);
    for (int copy = 0; copy < 40; copy++) begin
      stim.build(second, 48'(2000 + copy), 1'b0);
      stim.build(third, 48'(3000 + copy), 1'b0);
    end
    drain();
    for (int round = 0; round < 2; round++) begin
      set_traffic(0, round == 0 ? 100 : 50);
      stim.probe(tail_key, 1'b0, TAG_NONE);
      stim.probe(second, 1'b0, TAG_NONE);
      stim.probe(third, 1'b0, TAG_NONE);
      stim.probe(tail_key, 1'b0, TAG_NONE);
      stim.probe(second, 1'b0, TAG_NONE);
      drain();
    end
    stim.build(stim.next(), 48'd0, 1'b1);
    drain();

    // Colliding keys reuse one context, and only one of them is built
    write_config(standard_config(JOIN_LEFT));
    set_traffic(0, 100);
    pairs[0] = stim.find_key(2, -1);
    do begin
      pairs[1] = stim.find_key(2, bucket_of(pairs[0]));
    end while (pairs[1] == pairs[0]);
    pairs[2] = stim.find_key(3, -1);
    do begin
      pairs[3] = stim.find_key(3, bucket_of(pairs[2]));
    end while (pairs[3] == pairs[2]);
    stim.build(pairs[0], 48'h0000_0000_00A0, 1'b0);
    stim.build(pairs[3], 48'h0000_0000_00B3, 1'b0);
    drain();
    for (int round = 0; round < 3; round++) begin
      set_traffic(round == 0 ? 0 : 60, 100);
      for (int index = 0; index < 24; index++) begin
        stim.probe(pairs[(round == 2) ? stim.below(4) : ((index % 2) ^ (round == 1 ? 2 : 0))],
                   round == 2 && index == 23, TAG_NONE);
      end
      drain();
    end

    // Both banks of a pair fill their shared match buffer behind a stalled sink
    write_config(standard_config(JOIN_INNER));
    for (int bank = 0; bank < 4; bank++) begin
      oldest_key  = stim.find_key(bank, -1);
      partner_key = stim.find_key(bank ^ 1, -1);
      for (int copy = 0; copy < 40; copy++) begin
        stim.build(oldest_key, 48'(4000 + copy), 1'b0);
        stim.build(partner_key, 48'(5000 + copy), 1'b0);
      end
      drain();
      sink_hold = 1'b1;
      stim.probe(oldest_key, 1'b0, TAG_NONE);
      stim.probe(partner_key, 1'b0, TAG_NONE);
      stim.probe(partner_key, 1'b0, TAG_NONE);
      wait_cycles(600);
      sink_hold = 1'b0;
      stim.build(stim.next(), 48'd0, 1'b1);
      drain();
    end

    // A long walk in the other pair holds the oldest number while both banks
    // fill the buffer, and its end hands the reserved credits to one of them
    for (int bank = 0; bank < 4; bank++) begin
      blocker_key = stim.find_key(bank < 2 ? 2 : 0, -1);
      stim.build(blocker_key, 48'(9000 + bank), 1'b0);
      for (int index = 0; index < 63; index++) begin
        do begin
          key = stim.find_key(bank < 2 ? 2 : 0, bucket_of(blocker_key));
        end while (key == blocker_key);
        stim.build(key, 48'(index), 1'b0);
      end
      oldest_key  = stim.find_key(bank, -1);
      partner_key = stim.find_key(bank ^ 1, -1);
      for (int copy = 0; copy < 40; copy++) begin
        stim.build(oldest_key, 48'(4000 + copy), 1'b0);
        stim.build(partner_key, 48'(5000 + copy), 1'b0);
      end
      drain();
      sink_hold = 1'b1;
      stim.probe(blocker_key, 1'b0, TAG_NONE);
      stim.probe(oldest_key, 1'b0, TAG_NONE);
      stim.probe(partner_key, 1'b0, TAG_NONE);
      stim.probe(partner_key, 1'b0, TAG_NONE);
      wait_cycles(800);
      sink_hold = 1'b0;
      stim.build(stim.next(), 48'd0, 1'b1);
      drain();
    end

    // More probes than sequence numbers behind a stalled sink, most without rows
    oldest_key = stim.find_key(1, -1);
    for (int copy = 0; copy < 3; copy++) begin
      stim.build(oldest_key, 48'(6000 + copy), 1'b0);
    end
    drain();
    sink_hold = 1'b1;
    stim.probe(oldest_key, 1'b0, TAG_NONE);
    for (int index = 0; index < 300; index++) begin
      stim.probe((index % 50 == 49) ? oldest_key : stim.next(), index == 299, TAG_NONE);
    end
    wait_cycles(2000);
    sink_hold = 1'b0;
    drain();

    // Held rows leave without a bubble
    held_stream(JOIN_INNER, 1'b1, 1, 1'b1);
    held_stream(JOIN_LEFT, 1'b1, 1, 1'b1);
    held_stream(JOIN_SEMI, 1'b1, 0, 1'b1);
    held_stream(JOIN_ANTI, 1'b0, 1, 1'b1);
    held_stream(JOIN_SEMI, 1'b1, 1, 1'b0);
    held_stream(JOIN_ANTI, 1'b1, 1, 1'b0);
    held_stream(JOIN_INNER, 1'b1, 2, 1'b0);
    scan_behind_park();

    // Rows that join a nearly full match buffer
    deep_buffer(47);
    deep_buffer(53);

    // Payload read-ahead overtaken by the scan
    scan_past_payload();
  endtask

  // ==========================================================================
  // Test: pass boundaries and a configuration write in mid-pass
  // ==========================================================================
  task automatic test_passes();
    logic [63:0] last_key;
    logic [63:0] key;
    logic [63:0] start_key;
    logic [31:0] next_config;
    logic [255:0] pool [$];
    longint      target;

    write_config(standard_config(JOIN_LEFT));

    // A pass ends on a build, and the next pass probes that bucket at once
    set_traffic(0, 80);
    for (int pass = 0; pass < 8; pass++) begin
      if (pass != 0) begin
        stim.probe(last_key, 1'b0, TAG_NONE);
        stim.build(last_key, 48'(500 + pass), 1'b0);
        stim.probe(last_key, 1'b0, TAG_NONE);
      end
      last_key = stim.find_key(pass % 4, -1);
      stim.build(last_key, 48'(600 + pass), 1'b0);
      for (int index = 0; index < 4; index++) begin
        key = stim.next();
        stim.build(key, 48'(700 + index), 1'b0);
        stim.probe(key, 1'b0, TAG_NONE);
      end
      stim.probe(last_key, 1'b0, TAG_NONE);
      stim.build(last_key, 48'(800 + pass), 1'b1);
      if (pass == 4) begin
        set_traffic(30, 50);
      end
    end
    stim.probe(last_key, 1'b1, TAG_NONE);
    drain();

    // Passes without probes, and single-tuple passes
    set_traffic(0, 100);
    for (int index = 0; index < 20; index++) begin
      stim.build(stim.next(), 48'(index), index == 19);
    end
    stim.build(stim.next(), 48'd21, 1'b1);
    stim.probe(stim.next(), 1'b1, TAG_NONE);
    stim.probe(stim.next(), 1'b1, TAG_NONE);
    stim.build(stim.next(), 48'd22, 1'b1);
    stim.probe(stim.next(), 1'b1, TAG_NONE);
    drain();

    // Short passes end in many builds to one bank, the next opens in another bank
    for (int round = 0; round < 2; round++) begin
      set_traffic(0, round == 0 ? 100 : 50);
      for (int pass = 0; pass < 6; pass++) begin
        start_key = stim.find_key((pass + 2) % 4, -1);
        stim.build(start_key, 48'(900 + pass), 1'b0);
        stim.probe(start_key, 1'b0, TAG_NONE);
        for (int index = 0; index < 3; index++) begin
          stim.probe(stim.next(), 1'b0, TAG_NONE);
        end
        for (int index = 0; index < 24; index++) begin
          stim.build(stim.find_key(pass % 4, -1), 48'(1000 + index), index == 23);
        end
      end
      drain();
    end

    // A configuration write lands in mid-pass and changes only the next pass
    write_config(standard_config(JOIN_INNER));
    next_config = make_config(3, 3, 2, 2, 0, 0, 0, 0, 0, 1, 2, JOIN_LEFT);
    set_traffic(20, 80);
    for (int index = 0; index < 30; index++) begin
      pool.push_back({stim.next(), stim.next(), stim.next(), stim.next()});
    end
    for (int index = 0; index < 150; index++) begin
      stim.push(stim.keyed_tuple(model.config_reg, pool[stim.below(30)]), stim.chance(50), 1'b0, TAG_NONE);
    end
    target = accepted_count + 100;
    wait_accepted(target);
    write_config(next_config);
    for (int index = 0; index < 150; index++) begin
      stim.push(stim.keyed_tuple(model.active, pool[stim.below(30)]), index < 100 ? stim.chance(30) : 1'b0,
                 index == 149, TAG_NONE);
    end
    for (int index = 0; index < 200; index++) begin
      stim.push(stim.keyed_tuple(next_config, pool[stim.below(30)]), index < 120 ? stim.chance(40) : 1'b0,
                 index == 199, TAG_NONE);
    end
    drain();
  endtask

  // ==========================================================================
  // Test: requests that meet in one bucket, word or bank
  // ==========================================================================
  function automatic logic [63:0] key_in_bucket(int bank, int bucket, logic [63:0] other);
    logic [63:0] key;
    do begin
      key = stim.find_key(bank, bucket);
    end while (key == other);
    return key;
  endfunction

  // Chains of mixed keys in four buckets of one bank, probed hard
  task automatic contend(input int bank, input logic [1:0] join_type);
    logic [63:0] built [$];
    logic [63:0] absent [$];
    logic [63:0] key;
    int          bucket;
    int          copies;

    write_config(standard_config(join_type));
    set_traffic(0, 60);
    for (int chain = 0; chain < 4; chain++) begin
      bucket = stim.below(1024);
      for (int index = 0; index < 3; index++) begin
        key = key_in_bucket(bank, bucket, 64'd0);
        built.push_back(key);
        copies = 1 + stim.below(3);
        for (int copy = 0; copy < copies; copy++) begin
          stim.build(key, 48'(100 * chain + 10 * index + copy), 1'b0);
        end
      end
      absent.push_back(key_in_bucket(bank, bucket, 64'd0));
      absent.push_back(stim.find_key(bank, -1));
    end
    for (int index = 0; index < 160; index++) begin
      key = stim.chance(60) ? built[stim.below(built.size())] : absent[stim.below(absent.size())];
      stim.probe(key, index == 159, TAG_NONE);
    end
    drain();
  endtask

  // Node 0 of a bank keeps the first key of the last pass. Probes of that key
  // in a pass that builds nothing there must not see it, even when their
  // answers wait behind the partner bank's matches for the shared buffer port.
  task automatic stale_first_node(input int bank);
    logic [63:0] stale_key;
    logic [63:0] partner_key;

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    stale_key   = stim.find_key(bank, -1);
    partner_key = stim.find_key(bank ^ 1, -1);
    stim.build(stale_key, 48'h0000_0000_57A1, 1'b0);
    stim.probe(stale_key, 1'b1, TAG_NONE);
    drain();

    for (int copy = 0; copy < 4; copy++) begin
      stim.build(partner_key, 48'(copy), 1'b0);
    end
    drain();
    for (int round = 0; round < 160; round++) begin
      stim.probe(stale_key, 1'b0, TAG_NONE);
      stim.probe(stale_key, 1'b0, TAG_NONE);
      stim.probe(stale_key, 1'b0, TAG_NONE);
      stim.probe(partner_key, round == 159, TAG_NONE);
    end
    drain();
  endtask

  task automatic test_hazards();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] single;
    logic [63:0] heavy;
    logic [63:0] tail_key;
    logic [63:0] keys [$];
    int          bank;
    int          word;

    write_config(standard_config(JOIN_LEFT));
    set_traffic(0, 100);

    // Consecutive builds and probes of one bucket and of one head word
    for (int round = 0; round < 8; round++) begin
      bank   = round % 4;
      first  = stim.find_key(bank, -1);
      stim.build(first, 48'(round), 1'b0);
      stim.probe(first, 1'b0, TAG_NONE);
      stim.probe(first, 1'b0, TAG_NONE);

      second = key_in_bucket(bank, bucket_of(first), first);
      stim.build(first, 48'(100 + round), 1'b0);
      stim.build(second, 48'(200 + round), 1'b0);
      stim.probe(first, 1'b0, TAG_NONE);
      stim.probe(second, 1'b0, TAG_NONE);

      word   = stim.below(256);
      first  = key_in_bucket(bank, 4 * word, 64'd0);
      second = key_in_bucket(bank, 4 * word + 1, 64'd0);
      third  = key_in_bucket(bank, 4 * word + 2, 64'd0);
      stim.build(second, 48'(300 + round), 1'b0);
      stim.build(third, 48'(400 + round), 1'b0);
      for (int index = 0; index < round; index++) begin
        stim.probe(stim.next(), 1'b0, TAG_NONE);
      end
      stim.build(first, 48'(500 + round), 1'b0);
      stim.probe(second, 1'b0, TAG_NONE);
      stim.probe(first, 1'b0, TAG_NONE);
      stim.probe(third, 1'b0, TAG_NONE);
    end
    drain();

    // Left outer with a match ahead of a non-matching last node
    first  = stim.find_key(2, -1);
    second = key_in_bucket(2, bucket_of(first), first);
    third  = key_in_bucket(2, bucket_of(first), first);
    stim.build(second, 48'h0000_0000_0E01, 1'b0);
    stim.build(first, 48'h0000_0000_0E02, 1'b0);
    stim.build(third, 48'h0000_0000_0E03, 1'b0);
    stim.probe(first, 1'b0, TAG_NONE);
    stim.probe(second, 1'b0, TAG_NONE);
    stim.probe(key_in_bucket(2, bucket_of(first), third), 1'b0, TAG_NONE);
    drain();

    // An oldest one-node probe with a 40-match probe behind it in the same bank
    single = stim.find_key(0, -1);
    heavy  = stim.find_key(0, -1);
    stim.build(single, 48'h0000_0000_5151, 1'b0);
    for (int copy = 0; copy < 40; copy++) begin
      stim.build(heavy, 48'(copy), 1'b0);
    end
    drain();
    stim.probe(single, 1'b0, TAG_NONE);
    stim.probe(heavy, 1'b0, TAG_NONE);
    drain();
    sink_hold = 1'b1;
    stim.probe(single, 1'b0, TAG_NONE);
    stim.probe(heavy, 1'b0, TAG_NONE);
    stim.probe(single, 1'b0, TAG_NONE);
    wait_cycles(400);
    sink_hold = 1'b0;
    drain();

    // A pass ends in a long walk, and the next pass probes that bucket at once
    tail_key = stim.find_key(0, -1);
    stim.build(tail_key, 48'h0000_0000_7A11, 1'b0);
    for (int index = 0; index < 64; index++) begin
      stim.build(key_in_bucket(0, bucket_of(tail_key), tail_key), 48'(index), 1'b0);
    end
    drain();
    stim.probe(tail_key, 1'b1, TAG_NONE);
    stim.probe(tail_key, 1'b0, TAG_NONE);
    single = stim.find_key(2, -1);
    stim.build(single, 48'h0000_0000_2222, 1'b0);
    stim.probe(single, 1'b1, TAG_NONE);
    drain();

    // The same keys over two passes with new row ids
    for (int index = 0; index < 30; index++) begin
      keys.push_back(stim.next());
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (keys[index]) begin
        stim.build(keys[index], 48'(1000 * pass + index), 1'b0);
      end
      foreach (keys[index]) begin
        stim.probe(keys[index], index == 29, TAG_NONE);
      end
    end
    drain();

    // A hundred single-tuple passes back to back
    for (int pass = 0; pass < 100; pass++) begin
      if (pass % 3 == 0) begin
        stim.probe(keys[pass % 30], 1'b1, TAG_NONE);
      end else begin
        stim.build(keys[pass % 30], 48'(pass), 1'b1);
      end
    end
    drain();
    set_traffic(0, 40);
    for (int pass = 0; pass < 40; pass++) begin
      stim.probe(keys[pass % 30], 1'b1, TAG_NONE);
    end
    drain();

    // Every bank busy with parked walkers, then answers held up in one bank
    for (bank = 0; bank < 4; bank++) begin
      contend(bank, JOIN_LEFT);
      contend(bank, JOIN_ANTI);
    end
    stale_first_node(0);
    stale_first_node(3);
  endtask

  // ==========================================================================
  // Test: bank overflow
  // ==========================================================================
  task automatic test_overflow();
    logic [63:0] bank1 [$];
    logic [63:0] bank3 [$];
    logic [63:0] light [$];
    bit          used [logic [63:0]];
    logic [63:0] key;
    int          walking;

    write_config(standard_config(JOIN_INNER));
    set_traffic(5, 90);
    check_status(1'b1, "before overflow");

    // Bank 1 gets 1,100 builds and bank 3 gets 1,030
    while (bank1.size() < 1100 || bank3.size() < 1030) begin
      key = stim.next();
      if (used.exists(key)) begin
        continue;
      end
      used[key] = 1'b1;
      case (bank_of(key))
        1: if (bank1.size() < 1100) bank1.push_back(key);
        3: if (bank3.size() < 1030) bank3.push_back(key);
        default: if (light.size() < 40) light.push_back(key);
      endcase
    end
    for (int index = 0; index < 1100; index++) begin
      stim.build(bank1[index], 48'(index), 1'b0);
      if (index < 1030) begin
        stim.build(bank3[index], 48'(20000 + index), 1'b0);
      end
      if (index < 40) begin
        stim.build(light[index], 48'(40000 + index), 1'b0);
      end
    end
    for (int index = 0; index < 20; index++) begin
      stim.probe(bank1[stim.below(1024)], 1'b0, TAG_NONE);
      stim.probe(bank1[1024 + stim.below(76)], 1'b0, TAG_NONE);
      stim.probe(bank3[1024 + stim.below(6)], 1'b0, TAG_NONE);
      stim.probe(light[stim.below(40)], index == 19, TAG_NONE);
    end
    drain();
    if (expect_dropped != 32'd82) begin
      fail($sformatf("model reports %0d dropped builds where 82 were planted", expect_dropped));
    end
    check_status(1'b1, "after overflow");
    reg_expect(ADDR_DROPPED, 32'd82, "DROPPED after overflow");

    // A pass without drops leaves the status bit set
    write_config(standard_config(JOIN_ANTI));
    stim.random_pass(model.config_reg, 60, 1'b1);
    drain();
    reg_expect(ADDR_DROPPED, '0, "DROPPED after a clean pass");
    check_status(1'b1, "after a clean pass");
    reg_write_word(ADDR_STATUS, 32'h0000_0010);
    expect_sticky[STATUS_DROPPED] = 1'b0;
    check_status(1'b1, "after clearing the dropped bit");

    // One build too many for bank 2, and an anti join probes it
    bank1.delete();
    while (bank1.size() < 1025) begin
      key = stim.find_key(2, -1);
      if (!used.exists(key)) begin
        used[key] = 1'b1;
        bank1.push_back(key);
      end
    end
    foreach (bank1[index]) begin
      stim.build(bank1[index], 48'(index), 1'b0);
    end

    // Keys with one bit set or one bit clear, so that every key bit steers a bank
    walking = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      key = 64'd1 << bit_index;
      stim.build(key, 48'(7000 + bit_index), 1'b0);
      stim.build(~key, 48'(8000 + bit_index), 1'b0);
      walking += (bank_of(key) == 2) + (bank_of(~key) == 2);
    end
    stim.probe(bank1[1024], 1'b0, TAG_NONE);
    stim.probe(bank1[1023], 1'b0, TAG_NONE);
    stim.probe(64'd1, 1'b0, TAG_NONE);
    stim.probe(bank1[0], 1'b1, TAG_NONE);
    drain();
    $display("overflow: %0d of 128 walking-bit keys hash to the full bank", walking);
    if (expect_dropped != 32'(1 + walking)) begin
      fail($sformatf("model reports %0d dropped builds where %0d were planted", expect_dropped, 1 + walking));
    end
    reg_expect(ADDR_DROPPED, expect_dropped, "DROPPED after the walking-bit keys");
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  task automatic core_reset_with_access(input int hold_cycles);
    logic [31:0] value;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_SETTLE + 2);
    drive_abort = 1'b1;
    stim.items.delete();
    wait_cycles(1);
    drive_abort = 1'b0;

    // An access during core reset is answered with zero and a write is lost
    reg_read(ADDR_ID, value);
    if (value !== '0) begin
      fail($sformatf("ID read during core reset gave %h, expected 0", value));
    end
    reg_write_word(ADDR_CONFIG, standard_config(JOIN_SEMI));
    wait_cycles(hold_cycles);
  endtask

  task automatic release_core_reset();
    rst_n        = 1'b1;
    core_release = cycle;
    model.reset();
    expect_sticky    = '0;
    expect_bist_fail = '0;
    expect_dropped   = '0;
  endtask

  task automatic test_core_reset();
    logic [63:0] key;
    longint      count_before;

    // Reset during traffic, a tuple held across it
    write_config(standard_config(JOIN_INNER));
    set_traffic(20, 70);
    stim.random_pass(model.config_reg, 200, 1'b1);
    wait_accepted(accepted_count + 150);
    core_reset_with_access(20);
    stim.push(stim.standard_tuple(64'h1234, 48'hAB, 64'h11, 64'h22), 1'b1, 1'b0, TAG_NONE);
    wait_cycles(20);
    @(negedge clk);
    count_before = accepted_count;
    release_core_reset();
    wait_first_tuple(count_before);

    // CONFIG is back at zero, so every key packs to zero
    set_traffic(0, 100);
    for (int index = 0; index < 4; index++) begin
      stim.push({stim.next(), stim.next(), stim.next(), stim.next()}, 1'b1, 1'b0, TAG_NONE);
    end
    for (int index = 0; index < 3; index++) begin
      stim.push({stim.next(), stim.next(), stim.next(), stim.next()}, 1'b0, index == 2, TAG_NONE);
    end
    drain();
    check_registers();

    // Reset with rows stalled in the sink, then a tuple in the first cycle after
    write_config(standard_config(JOIN_LEFT));
    set_traffic(10, 30);
    stim.random_pass(model.config_reg, 200, 1'b1);
    wait_accepted(accepted_count + 200);
    core_reset_with_access(10);
    set_traffic(0, 100);
    @(negedge clk);
    count_before = accepted_count;
    release_core_reset();
    key = stim.next();
    stim.build(key, 48'h5A5A, 1'b0);
    stim.probe(key, 1'b0, TAG_NONE);
    stim.probe(stim.next(), 1'b1, TAG_NONE);
    wait_first_tuple(count_before);
    drain();
    write_config(standard_config(JOIN_INNER));
    stim.random_pass(model.config_reg, 40, 1'b1);
    drain();
  endtask

  // ==========================================================================
  // Test: register-port reset alone
  // ==========================================================================
  task automatic test_reg_reset();
    logic [31:0] first_config;
    logic [31:0] next_config;
    logic [31:0] value;
    int          waited;

    first_config = stim.random_config(JOIN_INNER);
    next_config  = make_config(1, 2, 3, 3, 0, 0, 0, 0, 2, 0, 1, JOIN_LEFT);
    write_config(first_config);
    set_traffic(15, 70);
    stim.random_pass(first_config, 120, 1'b0);
    wait_accepted(accepted_count + 80);

    // A read is open when the register port enters reset
    @(posedge reg_clk);
    reg_addr  <= ADDR_ID;
    reg_write <= 1'b0;
    reg_req   <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req   <= 1'b0;
    repeat (8) @(posedge reg_clk);

    // The next access starts in the first cycle after the reset
    reg_rst_n <= 1'b1;
    reg_addr  <= ADDR_CONFIG;
    reg_write <= 1'b0;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("access after the register-port reset got no acknowledge");
      end
    end while (!reg_ack);
    value    = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
    last_reg_ack = cycle;
    if (value !== first_config) begin
      fail($sformatf("CONFIG after register-port reset reads %h, expected %h", value, first_config));
    end

    // The core kept its pass, and a new configuration takes the next one
    reg_write_word(ADDR_CONFIG, next_config);
    stim.random_pass(first_config, 40, 1'b1);
    drain();
    model.write_config(next_config);
    reg_expect(ADDR_CONFIG, next_config, "CONFIG after rewrite");
    stim.random_pass(next_config, 60, 1'b1);
    drain();

    // Reset again while idle, with a write as the first access
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_write_word(ADDR_CONFIG, first_config);
    model.write_config(first_config);
    stim.random_pass(first_config, 40, 1'b1);
    drain();
  endtask

  // ==========================================================================
  // Test: BIST
  // ==========================================================================
  task automatic test_bist();
    longint      cycles;
    bit          ready_low;
    logic [31:0] value;

    // A run on an idle engine, with passes offered behind it and a second start ignored
    write_config(standard_config(JOIN_LEFT));
    set_traffic(0, 100);
    fork
      run_bist(1'b1, cycles, ready_low);
      begin
        while (!bist_started) begin
          @(negedge clk);
        end
        wait_cycles(1000);
        reg_write_word(ADDR_CONTROL, 32'd1);
      end
    join
    $display("FIGURE bist_cycles %0d", cycles);
    if (!ready_low) begin
      fail("s_tuple_tready rose while BIST was running");
    end
    reg_expect(ADDR_BIST, '0, "BIST_FAIL with all macros good");
    drain();
    check_registers();

    // Start refused while a pass is flowing
    clear_sticky();
    set_traffic(30, 70);
    stim.random_pass(model.config_reg, 80, 1'b1);
    wait_accepted(accepted_count + 60);
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_read(ADDR_STATUS, value);
    if (!value[STATUS_REFUSED] || value[STATUS_DONE] || value[STATUS_BUSY]) begin
      fail($sformatf("STATUS after BIST start in mid-pass reads %h", value));
    end
    expect_sticky[STATUS_REFUSED] = 1'b1;
    drain();
    check_status(1'b1, "after a refused BIST");

    // Start refused with the input paused in mid-pass and nothing in flight
    clear_sticky();
    stim.random_pass(model.config_reg, 60, 1'b1);
    wait_accepted(accepted_count + 40);
    drive_pause = 1'b1;
    while (model.expected.size() != 0 || drive_state != DRIVE_IDLE) begin
      @(negedge clk);
    end
    wait_cycles(100);
    check_status(1'b0, "with a pass open");
    reg_write_word(ADDR_CONTROL, 32'd1);
    expect_sticky[STATUS_REFUSED] = 1'b1;
    check_status(1'b0, "after a refused BIST with a pass open");
    drive_pause = 1'b0;
    drain();
    reg_expect(ADDR_BIST, '0, "BIST_FAIL after refusals");
  endtask

  task automatic test_bist_fault();
    longint cycles;
    bit     ready_low;
    int     fault_seeds [$];
    int     second_seed;
    int     macro;

    // One faulty macro for the seed, then one for +second_seed if given
    fault_seeds.push_back(seed);
    if ($value$plusargs("second_seed=%d", second_seed)) begin
      fault_seeds.push_back(second_seed);
    end
    foreach (fault_seeds[index]) begin
      macro                     = fault_seeds[index] % 32;
      hje_fault_pkg::stuck_path = macro_path(macro);
      hje_fault_pkg::stuck_bit  = (7 * fault_seeds[index]) % 46;
      $display("fault: read-data bit %0d of %s stuck at 1", hje_fault_pkg::stuck_bit,
               hje_fault_pkg::stuck_path);
      run_bist(1'b0, cycles, ready_low);
      expect_bist_fail = 32'd1 << macro;
      reg_expect(ADDR_BIST, expect_bist_fail, $sformatf("BIST_FAIL with macro %0d faulty", macro));
    end

    // Every macro faulty at once, so that each collar must report its own
    hje_fault_pkg::stuck_path = "u_macro";
    run_bist(1'b0, cycles, ready_low);
    expect_bist_fail = '1;
    reg_expect(ADDR_BIST, expect_bist_fail, "BIST_FAIL with every macro faulty");

    // Each background alone finds one of these, so every collar must apply both
    hje_fault_pkg::fault_kind = hje_fault_pkg::FAULT_COUPLING;
    run_bist(1'b0, cycles, ready_low);
    expect_bist_fail = '1;
    reg_expect(ADDR_BIST, expect_bist_fail, "BIST_FAIL with a coupling fault in every macro");
    hje_fault_pkg::fault_kind = hje_fault_pkg::FAULT_BRIDGE;
    run_bist(1'b0, cycles, ready_low);
    expect_bist_fail = '1;
    reg_expect(ADDR_BIST, expect_bist_fail, "BIST_FAIL with a bridge in every macro");

    // With the fault removed, a new BIST clears the result and a pass runs clean
    hje_fault_pkg::stuck_path = "";
    hje_fault_pkg::fault_kind = hje_fault_pkg::FAULT_STUCK;
    run_bist(1'b0, cycles, ready_low);
    expect_bist_fail = '0;
    reg_expect(ADDR_BIST, '0, "BIST_FAIL after the fault is removed");
    write_config(standard_config(JOIN_LEFT));
    set_traffic(10, 80);
    stim.random_pass(model.config_reg, 60, 1'b1);
    drain();
    corrupt_chains();
    stalled_chain_end();
  endtask

  // The next-valid bit of node macro 0 in every bank reads as 1, so a chain
  // whose oldest node sits in that macro runs on to node 0, and node 0, the
  // first build of its bank, points at itself. Every such walk must stop
  // after 1,024 nodes and set STATUS bit 5. Its rows are not specified, but
  // a walk of 1,024 nodes gives at most 1,024 of them.
  task automatic corrupt_chains();
    logic [63:0] looped [2];

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    clear_sticky();
    check_status(1'b1, "before walks over corrupt tables");
    hje_fault_pkg::stuck_path = "u_node0.u_macro";
    hje_fault_pkg::stuck_bit  = NEXT_VALID_BIT;
    model.corrupt             = 1'b1;

    // Three walks share bank 0, and the younger two wait for match credits
    looped[0] = stim.find_key(0, -1);
    looped[1] = stim.find_key(1, -1);
    stim.build(looped[0], 48'h0000_0000_C0C0, 1'b0);
    stim.build(looped[1], 48'h0000_0000_C1C1, 1'b0);
    for (int index = 0; index < 3; index++) begin
      stim.probe(looped[0], 1'b0, TAG_NONE);
    end
    stim.probe(looped[1], 1'b1, TAG_NONE);
    drain();

    model.corrupt             = 1'b0;
    hje_fault_pkg::stuck_path = "";

    expect_sticky[STATUS_CHAIN] = 1'b1;
    check_status(1'b1, "after walks over corrupt tables");
    clear_sticky();

    // The tables are rebuilt by the next pass
    stim.random_pass(model.config_reg, 60, 1'b1);
    drain();
  endtask

  // Only bank 1 is corrupt here, and one walk loops on its node 0 behind
  // nine walks over sound chains. The oldest of them passes ten other keys
  // before its ten matches, so the front end parks it, and behind a held
  // sink its matches take every result credit until the next one blocks
  // the response lane of bank 1. Probes of empty buckets then fill that
  // bank's response queue, and the looped walk must keep its chain error
  // while it waits at its last step.
  task automatic stalled_chain_end();
    logic [63:0] looped;
    logic [63:0] stray;
    logic [63:0] parked;
    logic [63:0] parked_chain;
    logic [63:0] sound;
    logic [63:0] sound_chain;
    logic [63:0] empty_keys [8];

    // The queue fills within a few cycles of the looped walk's last step
    // when the empty probes follow the stray probe by about 3,148 idle
    // cycles, a figure taken from simulation of this pipeline. The gap is
    // swept over seven cycles around it, one pass each.
    localparam int FILL_GAP    = 3145;
    localparam int FILL_SWEEP  = 7;

    write_config(standard_config(JOIN_INNER));
    set_traffic(0, 100);
    clear_sticky();
    hje_fault_pkg::stuck_path = "u_bank1.u_node0.u_macro";
    hje_fault_pkg::stuck_bit  = NEXT_VALID_BIT;
    model.corrupt             = 1'b1;

    looped       = stim.find_key(1, -1);
    stray        = key_in_bucket(1, bucket_of(looped), looped);
    parked       = stim.find_key(1, -1);
    parked_chain = key_in_bucket(1, bucket_of(parked), parked);
    sound        = stim.find_key(1, -1);
    sound_chain  = key_in_bucket(1, bucket_of(sound), sound);
    foreach (empty_keys[index]) begin
      empty_keys[index] = stim.find_key(1, -1);
    end

    for (int attempt = 0; attempt < FILL_SWEEP; attempt++) begin
      // Node 0 first, then chains whose oldest node is in node macro 1
      stim.build(looped, 48'h0000_0000_C1C1, 1'b0);
      for (int copy = 0; copy < 10; copy++) begin
        stim.build(parked, 48'(copy), 1'b0);
      end
      for (int copy = 0; copy < 10; copy++) begin
        stim.build(parked_chain, 48'(100 + copy), 1'b0);
      end
      for (int copy = 0; copy < 10; copy++) begin
        stim.build(sound_chain, 48'(200 + copy), 1'b0);
      end
      drain();

      sink_hold = 1'b1;
      stim.probe(parked, 1'b0, TAG_NONE);
      for (int index = 0; index < 8; index++) begin
        stim.probe(sound, 1'b0, TAG_NONE);
      end
      stim.probe(stray, 1'b0, TAG_NONE);
      foreach (empty_keys[index]) begin
        stim.probe(empty_keys[index], index == 7, TAG_NONE);
      end
      stim.items[stim.items.size() - 8].gap = FILL_GAP + attempt;
      while (stim.items.size() != 0 || drive_state != DRIVE_IDLE) begin
        @(negedge clk);
      end
      wait_cycles(100);
      sink_hold = 1'b0;
      drain();

      expect_sticky[STATUS_CHAIN] = 1'b1;
      check_status(1'b1, $sformatf("after a looped walk held at its end, gap %0d", FILL_GAP + attempt));
      clear_sticky();
    end

    model.corrupt             = 1'b0;
    hje_fault_pkg::stuck_path = "";
  endtask

  // ==========================================================================
  // Test: status while rows are held at the result port
  // ==========================================================================
  // A pass of rows - 1 unmatched probes closed by a build leaves that many
  // rows due behind a sink held low. Idle must read 0 until they have left,
  // so a BIST start is refused and changes nothing.
  task automatic held_rows_bist(input int rows);
    logic [31:0] value;

    sink_hold = 1'b1;
    for (int index = 0; index < rows - 1; index++) begin
      stim.probe(stim.next(), 1'b0, TAG_NONE);
    end
    stim.build(stim.next(), 48'(rows), 1'b1);
    while (stim.items.size() != 0 || drive_state != DRIVE_IDLE) begin
      @(negedge clk);
    end
    wait_cycles(100);
    check_status(1'b0, $sformatf("with %0d rows held", rows));
    reg_expect(ADDR_DROPPED, expect_dropped, $sformatf("DROPPED with %0d rows held", rows));

    // BIST start with the rows still due
    reg_write_word(ADDR_STATUS, (32'd1 << STATUS_DONE) | (32'd1 << STATUS_REFUSED));
    expect_sticky[STATUS_DONE]    = 1'b0;
    expect_sticky[STATUS_REFUSED] = 1'b0;
    reg_write_word(ADDR_CONTROL, 32'd1);
    do begin
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_DONE]) begin
        fail($sformatf("BIST ran with %0d rows held, STATUS %h", rows, value));
      end
    end while (value[STATUS_BUSY]);
    if (!value[STATUS_REFUSED]) begin
      fail($sformatf("BIST start with %0d rows held not refused, STATUS %h", rows, value));
    end
    expect_sticky[STATUS_REFUSED] = 1'b1;
    check_status(1'b0, $sformatf("after a refused BIST with %0d rows held", rows));

    // Release the held rows
    sink_hold = 1'b0;
    drain();
    check_status(1'b1, $sformatf("after %0d held rows left", rows));
  endtask

  // CONFIG at zero packs every key to zero, so every build goes to one bank
  // and three of these are dropped. Bit 4 and DROPPED must wait for the
  // end-of-pass row to leave, and a clear of bit 4 while the row is held
  // must not hide its count.
  task automatic held_end_row();
    write_config('0);
    sink_hold = 1'b1;
    for (int index = 0; index < BANK_NODES + 3; index++) begin
      stim.build(stim.next(), 48'(index), index == BANK_NODES + 2);
    end
    while (stim.items.size() != 0 || drive_state != DRIVE_IDLE) begin
      @(negedge clk);
    end
    wait_cycles(200);
    check_status(1'b0, "with the end-of-pass row held");
    reg_expect(ADDR_DROPPED, expect_dropped, "DROPPED with the end-of-pass row held");
    reg_write_word(ADDR_STATUS, 32'd1 << STATUS_DROPPED);

    sink_hold = 1'b0;
    drain();
    if (expect_dropped != 32'd3) begin
      fail($sformatf("model reports %0d dropped builds where 3 were planted", expect_dropped));
    end
    check_status(1'b1, "after the end-of-pass row left");
    reg_expect(ADDR_DROPPED, 32'd3, "DROPPED after the end-of-pass row left");

    // The row sets bit 4 once, as it leaves
    reg_write_word(ADDR_STATUS, 32'd1 << STATUS_DROPPED);
    expect_sticky[STATUS_DROPPED] = 1'b0;
    check_status(1'b1, "after clearing bit 4 with no row held");
  endtask

  // Up to RESULT_CREDITS rows can wait at the east edge alone, and the
  // larger counts are the control
  task automatic test_held_rows();
    // Key, row id and payloads all from column 0
    write_config(make_config(0, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0, JOIN_LEFT));
    set_traffic(0, 100);
    for (int rows = 1; rows <= RESULT_CREDITS + 2; rows++) begin
      held_rows_bist(rows);
    end
    clear_sticky();
    held_end_row();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    string self_test_result;

    model = new();
    foreach (tag_accepted[tag]) begin
      tag_accepted[tag]  = 0;
      worst_latency[tag] = 0;
      last_latency[tag]  = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      stim.state = xorshift(stim.state ^ 64'(seed));
      sink_state = xorshift(sink_state ^ 64'(seed));
    end

    // Fault planted before reset, for the macro models to read
    if (test_name == "bist_fault") begin
      hje_fault_pkg::stuck_path = macro_path(seed % 32);
      hje_fault_pkg::stuck_bit  = (7 * seed) % 46;
    end

    self_test_result = self_test();
    if (self_test_result != "") begin
      fail({"reference model: ", self_test_result});
    end

    // Both resets together at start, and no row is taken before they act
    wait_cycles(30);
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(negedge clk);
    release_core_reset();
    sink_hold = 1'b0;
    wait_ready();
    wait_cycles(20);

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONFIG, '0, "CONFIG after reset");
    check_status(1'b1, "after reset");

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "joins":      test_joins();
      "order":      test_order();
      "passes":     test_passes();
      "hazards":    test_hazards();
      "overflow":   test_overflow();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "held_rows":  test_held_rows();
      default:      fail($sformatf("unknown test \"%s\"", test_name));
    endcase

    check_registers();
    if (model.expected.size() != 0) begin
      fail($sformatf("%0d expected rows never arrived", model.expected.size()));
    end
    $display("%0d tuples, %0d rows checked, %0d passes, %0d cycles", accepted_count, rows_checked,
             end_rows, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
