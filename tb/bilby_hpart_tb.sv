// ----------------------------------------------------------------------------
// bilby_hpart_tb.sv   Self-checking top-level testbench of the partitioner
// ----------------------------------------------------------------------------

module bilby_hpart_tb;

  import bilby_reference_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  localparam int CORE          = 0;
  localparam int CFG           = 1;
  localparam int NB            = 2;
  localparam int HISTORY       = 16;
  localparam int MAX_BATCHES   = 4096;
  localparam int SETTLE_CYCLES = 2;
  localparam int RATE_SAMPLES  = 8192;

  // Generator modes
  localparam int UNIFORM       = 0;
  localparam int HOT           = 1;
  localparam int SAME_BANK     = 2;
  localparam int RATE          = 3;

  // Egress ready modes
  localparam int ALWAYS        = 0;
  localparam int NEVER         = 1;
  localparam int RANDOM        = 2;
  localparam int BURSTY        = 3;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic          clk_core       = 1'b0;
  logic          clk_cfg        = 1'b0;
  logic          clk_nb         = 1'b0;
  logic          rst_core_n     = 1'b0;
  logic          rst_cfg_n      = 1'b0;
  logic          rst_nb_n       = 1'b0;

  logic [255:0]  s_axis_tdata   = '0;
  logic [31:0]   s_axis_tkeep   = '0;
  logic          s_axis_tlast   = 1'b0;
  logic          s_axis_tvalid  = 1'b0;
  wire           s_axis_tready;

  wire  [255:0]  m_axis_tdata;
  wire  [31:0]   m_axis_tkeep;
  wire  [3:0]    m_axis_tdest;
  wire  [0:0]    m_axis_tuser;
  wire           m_axis_tlast;
  wire           m_axis_tvalid;
  logic          m_axis_tready  = 1'b0;

  logic [7:0]    s_axil_awaddr  = '0;
  logic          s_axil_awvalid = 1'b0;
  wire           s_axil_awready;
  logic [31:0]   s_axil_wdata   = '0;
  logic [3:0]    s_axil_wstrb   = '0;
  logic          s_axil_wvalid  = 1'b0;
  wire           s_axil_wready;
  wire  [1:0]    s_axil_bresp;
  wire           s_axil_bvalid;
  logic          s_axil_bready  = 1'b1;
  logic [7:0]    s_axil_araddr  = '0;
  logic          s_axil_arvalid = 1'b0;
  wire           s_axil_arready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           s_axil_rvalid;
  logic          s_axil_rready  = 1'b1;

  logic [511:0]  nb_in_data     = '0;
  logic          nb_in_valid    = 1'b0;
  wire  [511:0]  nb_out_data;
  wire           nb_out_valid;

  logic          scan_en        = 1'b0;
  logic          test_mode      = 1'b0;
  logic [23:0]   scan_in        = '0;
  wire  [23:0]   scan_out;

  bilby_hpart dut (.*);

  // --------------------------------------------------------------------------
  // Run control and errors
  // --------------------------------------------------------------------------

  string         test_name      = "workload";
  real           period_ns      = 0.943;
  int            error_count    = 0;
  int            max_errors     = 5;
  longint        watchdog_edges = 30000;
  bit            trace_resets   = 1'b0;

  function automatic void bench_error(input string message);
    error_count++;
    if (error_count <= max_errors) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic logic [255:0] random_256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [511:0] random_512();
    return {random_256(), random_256()};
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Edge numbers are raised just before the edge, so a process woken by an
  // edge reads the number of that edge.
  longint        core_edge      = 0;
  longint        cfg_edge       = 0;
  longint        nb_edge        = 0;
  realtime       nb_rise_time   = 0.0;
  real           core_high_ns   = 0.471;
  real           core_low_ns    = 0.472;

  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns);
      core_edge++;
      if (!clk_cfg) begin
        cfg_edge++;
      end
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  // clk_nb starts at an offset and drifts against clk_core
  initial begin : nb_clock
    #(0.311);
    forever begin
      nb_edge++;
      nb_rise_time = $realtime;
      clk_nb = 1'b1;
      #(0.5);
      clk_nb = 1'b0;
      #(0.5);
    end
  end

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  // Per domain: edges with the pin low, edges since it rose, and whether the
  // domain has been seen in reset at all (outputs are judged from then on).
  int            low_edges   [3] = '{0, 0, 0};
  int            rise_edges  [3] = '{0, 0, 0};
  bit            pulse_held  [3] = '{0, 0, 0};
  bit            judged      [3] = '{0, 0, 0};

  function automatic void track_reset(input int domain, input logic pin);
    if (!pin) begin
      low_edges[domain]++;
      rise_edges[domain] = 0;
      if (low_edges[domain] >= 4) begin
        pulse_held[domain] = 1'b1;
        judged[domain]     = 1'b1;
      end
    end else begin
      if (low_edges[domain] > 0) begin
        rise_edges[domain] = 1;
      end else if (rise_edges[domain] > 0 && rise_edges[domain] < 1000000) begin
        rise_edges[domain]++;
      end
      low_edges[domain] = 0;
      if (rise_edges[domain] > 2) begin
        pulse_held[domain] = 1'b0;
      end
    end
  endfunction

  // The domain's state is certainly reset after the edge before this one
  function automatic bit in_reset(input int domain);
    return low_edges[domain] >= 4 || (pulse_held[domain] && rise_edges[domain] >= 1 && rise_edges[domain] <= 2);
  endfunction

  function automatic bit falling(input int domain);
    return low_edges[domain] >= 1 && low_edges[domain] <= 3;
  endfunction

  // The synchronized reset is active from the second edge with the pin low
  // until the second edge after it rises. Ready and valid outputs sampled at
  // the edges in between must be low.
  function automatic bit ports_quiet(input int domain);
    return low_edges[domain] >= 3 || (pulse_held[domain] && rise_edges[domain] >= 1 && rise_edges[domain] <= 2);
  endfunction

  // --------------------------------------------------------------------------
  // Settings model
  // --------------------------------------------------------------------------

  // Index 0 seed, 1 partition count, 2 burst length. A batch takes the values
  // that the registers hold at the handshake of its first beat. From the write
  // handshake until SETTLE_CYCLES clk_core edges after the response either
  // value is accepted, and after that only the register value.
  logic [31:0]   register_value      [3] = '{SEED_DEFAULT, PARTITIONS_DEFAULT, BURST_LENGTH_DEFAULT};
  logic [31:0]   candidate           [3][4];
  int            candidate_count     [3] = '{1, 1, 1};
  bit            candidate_waiting   [3] = '{0, 0, 0};
  longint        candidate_from_edge [3] = '{0, 0, 0};
  int            candidate_settle    [3] = '{0, 0, 0};

  initial begin
    for (int index = 0; index < 3; index++) begin
      candidate[index][0] = register_value[index];
    end
  end

  function automatic void setting_changed(input int index, input logic [31:0] value);
    bit known;
    known = 1'b0;
    for (int slot = 0; slot < candidate_count[index]; slot++) begin
      if (candidate[index][slot] == value) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      if (candidate_count[index] == 4) begin
        bench_error("stimulus: more than four unsettled values of one setting");
        return;
      end
      candidate[index][candidate_count[index]] = value;
      candidate_count[index]++;
    end
    candidate_waiting[index] = 1'b1;
    candidate_settle[index]  = 0;
  endfunction

  function automatic void setting_response_seen(input int index);
    candidate_waiting[index]   = 1'b0;
    candidate_from_edge[index] = core_edge;
    candidate_settle[index]    = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Core reference state
  // --------------------------------------------------------------------------

  typedef struct {
    bit        mark;
    bit [63:0] row;
    int        batch;
    bit [15:0] mask;
  } expected_item_t;

  // Rows and flush marks still due on each partition, in order. An item is due
  // under the setting combinations in its mask (seed choice x4 + count choice).
  expected_item_t expected [16][$];

  logic [31:0]   batch_seed        [MAX_BATCHES][4];
  int            batch_seeds       [MAX_BATCHES];
  int            batch_count       [MAX_BATCHES][4];
  int            batch_counts      [MAX_BATCHES];
  int            batch_burst       [MAX_BATCHES][4];
  bit [3:0]      batch_burst_live  [MAX_BATCHES];
  bit [15:0]     batch_live        [MAX_BATCHES];
  int            next_batch        = 0;
  int            current_batch     = 0;
  bit            batch_open        = 1'b0;
  longint        last_tlast_edge   = -100;

  int unsigned   counter           [COUNTERS]          = '{0, 0, 0, 0, 0};
  int unsigned   counter_history   [COUNTERS][HISTORY];
  int unsigned   stall_slack       = 0;
  int unsigned   sequence_low      [16];
  int unsigned   sequence_high     [16];
  bit            open_history      [HISTORY];
  bit            core_low_history  [HISTORY];

  // Egress burst in progress
  bit            burst_active      = 1'b0;
  int            burst_partition   = 0;
  int            burst_rows        = 0;
  int            burst_beats       = 0;
  int            burst_batch       = -1;

  // Bursts completed at the egress, logged while burst_logging is set
  typedef struct {
    int        partition;
    int        rows;
    int        beats;
    bit        user;
    int        batch;
  } burst_record_t;

  burst_record_t burst_log [$];
  bit            burst_logging     = 1'b0;
  int unsigned   valid_low_edges   = 0;

  // Edge-to-edge state of the core ports
  bit            previous_m_valid  = 1'b0;
  bit            previous_m_ready  = 1'b0;
  logic [255:0]  previous_m_data   = '0;
  logic [31:0]   previous_m_keep   = '0;
  logic [3:0]    previous_m_dest   = '0;
  logic          previous_m_user   = 1'b0;
  logic          previous_m_last   = 1'b0;
  bit            previous_core_falling = 1'b0;
  bit            first_beat_offered    = 1'b0;
  longint        last_egress_edge  = 0;
  bit            ingress_taken     = 1'b0;

  // Throughput samples
  bit            measuring         = 1'b0;
  int            rate_count        = 0;
  int            rate_rows         [RATE_SAMPLES];
  int            rate_cycles       = 0;
  int            rate_taken        = 0;
  int            rate_out          [16];

  initial begin
    for (int which = 0; which < COUNTERS; which++) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        counter_history[which][slot] = 0;
      end
    end
    for (int slot = 0; slot < HISTORY; slot++) begin
      open_history[slot]     = 1'b0;
      core_low_history[slot] = 1'b1;
    end
    for (int partition = 0; partition < 16; partition++) begin
      sequence_low[partition]  = 0;
      sequence_high[partition] = 0;
    end
  end

  function automatic void clear_core_model();
    for (int partition = 0; partition < 16; partition++) begin
      expected[partition].delete();
      sequence_low[partition]  = 0;
      sequence_high[partition] = 0;
    end
    for (int which = 0; which < COUNTERS; which++) begin
      counter[which] = 0;
    end
    stall_slack  = 0;
    batch_open   = 1'b0;
    burst_active = 1'b0;
  endfunction

  function automatic void open_new_batch();
    int batch;
    if (next_batch >= MAX_BATCHES) begin
      bench_error("bench: batch table full");
      $finish;
    end
    batch = next_batch;
    next_batch++;
    batch_seeds[batch]  = candidate_count[0];
    batch_counts[batch] = candidate_count[1];
    batch_live[batch]   = '0;
    batch_burst_live[batch] = '0;
    for (int slot = 0; slot < 4; slot++) begin
      batch_seed[batch][slot]  = candidate[0][slot];
      batch_count[batch][slot] = int'(candidate[1][slot]);
      batch_burst[batch][slot] = int'(candidate[2][slot]);
      if (slot < candidate_count[2]) begin
        batch_burst_live[batch][slot] = 1'b1;
      end
    end
    for (int seed_choice = 0; seed_choice < batch_seeds[batch]; seed_choice++) begin
      for (int count_choice = 0; count_choice < batch_counts[batch]; count_choice++) begin
        batch_live[batch][seed_choice * 4 + count_choice] = 1'b1;
      end
    end
    current_batch = batch;
    batch_open    = 1'b1;
  endfunction

  function automatic void ingress_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    expected_item_t item;
    bit [15:0]      where [16];
    int             partition;
    logic [31:0]    key_term;
    if (!batch_open) begin
      open_new_batch();
    end

    // Rows
    for (int lane = 0; lane < 4; lane++) begin
      if (keep[8*lane +: 8] != 8'h00) begin
        for (int p = 0; p < 16; p++) begin
          where[p] = '0;
        end
        key_term = reference_hash::crc_term(data[64*lane +: 32]);
        for (int seed_choice = 0; seed_choice < batch_seeds[current_batch]; seed_choice++) begin
          for (int count_choice = 0; count_choice < batch_counts[current_batch]; count_choice++) begin
            logic [31:0] crc;
            crc       = reference_hash::crc_term(batch_seed[current_batch][seed_choice]) ^ key_term;
            partition = (int'(crc[31:16]) * batch_count[current_batch][count_choice]) >>> 16;
            where[partition][seed_choice * 4 + count_choice] = 1'b1;
          end
        end
        for (int p = 0; p < 16; p++) begin
          if (where[p] != 0) begin
            item.mark  = 1'b0;
            item.row   = data[64*lane +: 64];
            item.batch = current_batch;
            item.mask  = where[p];
            expected[p].push_back(item);
            sequence_high[p]++;
          end
        end
        counter[ROWS_IN]++;
      end
    end

    // Flush marks of the active partitions
    if (last) begin
      for (int p = 0; p < 16; p++) begin
        bit [15:0] mask;
        mask = '0;
        for (int seed_choice = 0; seed_choice < batch_seeds[current_batch]; seed_choice++) begin
          for (int count_choice = 0; count_choice < batch_counts[current_batch]; count_choice++) begin
            if (p < batch_count[current_batch][count_choice]) begin
              mask[seed_choice * 4 + count_choice] = 1'b1;
            end
          end
        end
        if (mask != 0) begin
          item.mark  = 1'b1;
          item.row   = '0;
          item.batch = current_batch;
          item.mask  = mask;
          expected[p].push_back(item);
        end
      end
      counter[BATCHES]++;
      batch_open      = 1'b0;
      last_tlast_edge = core_edge;
    end
  endfunction

  function automatic string describe_front(input int partition);
    expected_item_t item;
    for (int index = 0; index < expected[partition].size(); index++) begin
      item = expected[partition][index];
      if ((item.mask & batch_live[item.batch]) != 0) begin
        if (item.mark) begin
          return $sformatf("TUSER of batch %0d", item.batch);
        end
        return $sformatf("row %h of batch %0d", item.row, item.batch);
      end
    end
    return "nothing";
  endfunction

  // Take the next row of a partition; the batch, or -1 if it is not due
  function automatic int take_row(input int partition, input logic [63:0] row);
    expected_item_t item;
    bit [15:0]      live;
    while (expected[partition].size() > 0) begin
      item = expected[partition][0];
      live = batch_live[item.batch];
      if ((item.mask & live) == 0) begin
        void'(expected[partition].pop_front());
      end else if (!item.mark && item.row == row) begin
        batch_live[item.batch] = live & item.mask;
        void'(expected[partition].pop_front());
        return item.batch;
      end else if ((live & ~item.mask) != 0) begin
        batch_live[item.batch] = live & ~item.mask;
        void'(expected[partition].pop_front());
      end else begin
        return -1;
      end
    end
    return -1;
  endfunction

  // Take the next flush mark of a partition; the batch, or -1 if not due
  function automatic int take_mark(input int partition);
    expected_item_t item;
    bit [15:0]      live;
    while (expected[partition].size() > 0) begin
      item = expected[partition][0];
      live = batch_live[item.batch];
      if ((item.mask & live) == 0) begin
        void'(expected[partition].pop_front());
      end else if (item.mark) begin
        batch_live[item.batch] = live & item.mask;
        void'(expected[partition].pop_front());
        return item.batch;
      end else if ((live & ~item.mask) != 0) begin
        batch_live[item.batch] = live & ~item.mask;
        void'(expected[partition].pop_front());
      end else begin
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic int due_items();
    int total;
    total = 0;
    for (int p = 0; p < 16; p++) begin
      for (int index = 0; index < expected[p].size(); index++) begin
        if ((expected[p][index].mask & batch_live[expected[p][index].batch]) != 0) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  function automatic bit mark_due();
    for (int p = 0; p < 16; p++) begin
      for (int index = 0; index < expected[p].size(); index++) begin
        if (expected[p][index].mark && (expected[p][index].mask & batch_live[expected[p][index].batch]) != 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // After a full drain every item still due rules its combinations out; a
  // batch left with none has lost a row or a TUSER beat.
  function automatic void close_drained_items();
    expected_item_t item;
    for (int p = 0; p < 16; p++) begin
      while (expected[p].size() > 0) begin
        item = expected[p][0];
        if ((item.mask & batch_live[item.batch]) != 0) begin
          if ((batch_live[item.batch] & ~item.mask) != 0) begin
            batch_live[item.batch] = batch_live[item.batch] & ~item.mask;
          end else begin
            bench_error($sformatf("partition %0d never sent %s", p,
                                  item.mark ? $sformatf("the TUSER beat of batch %0d", item.batch)
                                            : $sformatf("row %h of batch %0d", item.row, item.batch)));
          end
        end
        void'(expected[p].pop_front());
      end
    end
  endfunction

  function automatic int keep_lanes(input logic [31:0] keep);
    for (int lanes = 0; lanes <= 4; lanes++) begin
      logic [63:0] pattern;
      pattern = (64'd1 << (8 * lanes)) - 64'd1;
      if (keep == pattern[31:0]) begin
        return lanes;
      end
    end
    return -1;
  endfunction

  function automatic void check_burst_length(input int batch, input int rows, input bit closing);
    bit [3:0] fits;
    fits = '0;
    for (int choice = 0; choice < 4; choice++) begin
      if (batch_burst_live[batch][choice]) begin
        if (closing ? rows <= batch_burst[batch][choice] : rows == batch_burst[batch][choice]) begin
          fits[choice] = 1'b1;
        end
      end
    end
    if (fits == 0) begin
      bench_error($sformatf("%s burst of %0d rows on partition %0d does not fit the burst length %0d of batch %0d",
                            closing ? "TUSER" : "normal", rows, burst_partition, batch_burst[batch][0], batch));
    end else begin
      batch_burst_live[batch] = fits;
    end
  endfunction

  function automatic void egress_beat();
    int lanes;
    int batch;
    int partition;
    lanes     = keep_lanes(m_axis_tkeep);
    partition = int'(m_axis_tdest);
    if (lanes < 0) begin
      bench_error($sformatf("egress TKEEP %h is not lanes 0 to k-1", m_axis_tkeep));
      return;
    end

    // Burst framing
    if (burst_active && partition != burst_partition) begin
      bench_error($sformatf("burst of partition %0d interrupted by a beat of partition %0d", burst_partition, partition));
    end
    if (!burst_active) begin
      burst_active    = 1'b1;
      burst_partition = partition;
      burst_rows      = 0;
      burst_beats     = 0;
      burst_batch     = -1;
    end
    if (lanes < 4 && !m_axis_tlast) begin
      bench_error($sformatf("beat of %0d rows before the end of a burst on partition %0d", lanes, partition));
    end
    if (m_axis_tuser[0] && !m_axis_tlast) begin
      bench_error("TUSER on a beat without TLAST");
    end
    if (lanes == 0 && !(m_axis_tuser[0] && m_axis_tlast && burst_beats == 0)) begin
      bench_error("beat with TKEEP zero that is not a lone end beat with TLAST and TUSER");
    end

    // Rows, in order
    for (int lane = 0; lane < lanes; lane++) begin
      logic [63:0] row;
      row   = m_axis_tdata[64*lane +: 64];
      batch = take_row(partition, row);
      if (batch < 0) begin
        bench_error($sformatf("egress row %h on partition %0d lane %0d, expected %s", row, partition, lane,
                              describe_front(partition)));
        return;
      end
      if (burst_batch >= 0 && batch != burst_batch) begin
        bench_error($sformatf("burst on partition %0d carries rows of batches %0d and %0d", partition, burst_batch, batch));
      end
      burst_batch = batch;
      sequence_low[partition]++;
    end
    burst_rows  += lanes;
    burst_beats += 1;
    counter[ROWS_OUT] += lanes;

    // Batch end
    if (m_axis_tuser[0]) begin
      batch = take_mark(partition);
      if (batch < 0) begin
        bench_error($sformatf("TUSER on partition %0d, expected %s", partition, describe_front(partition)));
      end else begin
        if (burst_batch >= 0 && batch != burst_batch) begin
          bench_error($sformatf("TUSER of batch %0d closes a burst of batch %0d", batch, burst_batch));
        end
        check_burst_length(batch, burst_rows, 1'b1);
      end
    end else if (m_axis_tlast && burst_batch >= 0) begin
      check_burst_length(burst_batch, burst_rows, 1'b0);
    end
    if (m_axis_tlast) begin
      burst_active = 1'b0;
      counter[BURSTS]++;
      if (burst_logging) begin
        burst_log.push_back('{partition, burst_rows, burst_beats, m_axis_tuser[0], m_axis_tuser[0] ? batch : burst_batch});
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core domain monitor
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit           transfer_in;
    bit           transfer_out;
    bit           neutral;
    int           rows;
    int           slot;

    slot = int'(core_edge % HISTORY);
    track_reset(CORE, rst_core_n);
    core_low_history[slot] = !rst_core_n;
    if (low_edges[CORE] == 4) begin
      clear_core_model();
    end

    if (core_edge > watchdog_edges) begin
      bench_error($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, watchdog_edges));
      $finish;
    end

    transfer_in  = s_axis_tvalid && s_axis_tready;
    transfer_out = m_axis_tvalid && m_axis_tready;
    if (transfer_in) begin
      ingress_taken = 1'b1;
    end
    if (!s_axis_tvalid) begin
      valid_low_edges++;
    end

    if (judged[CORE]) begin
      // Ports in reset
      if (ports_quiet(CORE) && (s_axis_tready || m_axis_tvalid)) begin
        bench_error($sformatf("core in reset (pin low for %0d edges, high for %0d) but s_axis_tready=%b m_axis_tvalid=%b",
                              low_edges[CORE], rise_edges[CORE], s_axis_tready, m_axis_tvalid));
      end
      if (trace_resets && rise_edges[CORE] >= 1 && rise_edges[CORE] <= 6) begin
        $display("TRACE core edge %0d after rise at %0.3f ns: s_axis_tready=%b m_axis_tvalid=%b", rise_edges[CORE], $realtime, s_axis_tready, m_axis_tvalid);
      end
      if (rise_edges[CORE] >= 1 && rise_edges[CORE] <= 3 && s_axis_tready) begin
        bench_error($sformatf("s_axis_tready high at edge %0d after the core reset", rise_edges[CORE]));
      end

      // A beat offered from the first cycle after reset goes by edge 5
      if (rise_edges[CORE] == 1) begin
        first_beat_offered = s_axis_tvalid;
      end
      if (first_beat_offered && (transfer_in || !s_axis_tvalid)) begin
        first_beat_offered = 1'b0;
      end
      if (first_beat_offered && rise_edges[CORE] >= 5) begin
        bench_error("beat offered from the first cycle after the core reset not taken by edge 5");
        first_beat_offered = 1'b0;
      end

      // Held beat
      if (previous_m_valid && !previous_m_ready && !falling(CORE) && !previous_core_falling && !in_reset(CORE)) begin
        if (!m_axis_tvalid || m_axis_tdata != previous_m_data || m_axis_tkeep != previous_m_keep ||
            m_axis_tdest != previous_m_dest || m_axis_tuser[0] != previous_m_user || m_axis_tlast != previous_m_last) begin
          bench_error("egress beat changed while m_axis_tvalid was high and m_axis_tready low");
        end
      end

      // Ingress
      if (transfer_in) begin
        ingress_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast);
      end

      // Egress
      if (transfer_out) begin
        egress_beat();
        last_egress_edge = core_edge;
      end

      // Stall cycles; the counter may or may not see the edge that ends the reset
      if (s_axis_tvalid && !s_axis_tready) begin
        if (rise_edges[CORE] >= 1 && rise_edges[CORE] <= 3) begin
          stall_slack++;
        end else if (!in_reset(CORE)) begin
          counter[STALL_CYCLES]++;
        end
      end

      // Settling of written settings, whatever the traffic
      neutral = falling(CORE);
      for (int index = 0; index < 3; index++) begin
        if (!candidate_waiting[index] && core_edge > candidate_from_edge[index] && !neutral) begin
          candidate_settle[index]++;
          if (candidate_settle[index] >= SETTLE_CYCLES) begin
            candidate[index][0]    = register_value[index];
            candidate_count[index] = 1;
          end
        end
      end

      // Throughput
      if (measuring) begin
        rows = 0;
        if (transfer_in) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (s_axis_tkeep[8*lane +: 8] != 0) begin
              rows++;
            end
          end
        end
        if (rate_count < RATE_SAMPLES) begin
          rate_rows[rate_count] = rows;
          rate_count++;
        end
        rate_cycles++;
        rate_taken += rows;
        if (transfer_out && keep_lanes(m_axis_tkeep) > 0) begin
          rate_out[m_axis_tdest] += keep_lanes(m_axis_tkeep);
        end
      end
    end

    for (int which = 0; which < COUNTERS; which++) begin
      counter_history[which][slot] = counter[which];
    end
    open_history[slot]    = batch_open;
    previous_m_valid      = m_axis_tvalid;
    previous_m_ready      = m_axis_tready;
    previous_m_data       = m_axis_tdata;
    previous_m_keep       = m_axis_tkeep;
    previous_m_dest       = m_axis_tdest;
    previous_m_user       = m_axis_tuser[0];
    previous_m_last       = m_axis_tlast;
    previous_core_falling = falling(CORE);
  end

  // --------------------------------------------------------------------------
  // Register monitor
  // --------------------------------------------------------------------------

  bit            write_pending       = 1'b0;
  logic [1:0]    write_expected      = OKAY;
  int            write_setting       = -1;
  bit            write_response_seen = 1'b0;
  bit            read_pending        = 1'b0;
  bit            read_unchecked      = 1'b0;
  logic [7:0]    read_address        = '0;
  logic [31:0]   read_expected       = '0;
  logic [1:0]    read_expected_resp  = OKAY;
  bit            read_is_range       = 1'b0;
  int unsigned   read_low            = 0;
  int unsigned   read_high           = 0;
  bit            read_zero_allowed   = 1'b0;
  bit            read_must_be_zero   = 1'b0;
  int            status_expect       = -1;
  bit            previous_bvalid     = 1'b0;
  bit            previous_bready     = 1'b0;
  logic [1:0]    previous_bresp      = '0;
  bit            previous_rvalid     = 1'b0;
  bit            previous_rready     = 1'b0;
  logic [31:0]   previous_rdata      = '0;
  logic [1:0]    previous_rresp      = '0;
  bit            previous_cfg_falling = 1'b0;
  bit            first_write_offered = 1'b0;
  bit            first_read_offered  = 1'b0;

  function automatic bit core_reset_near(input longint edge_number);
    if (!rst_core_n) begin
      return 1'b1;
    end
    for (int back = 1; back <= 8; back++) begin
      if (core_low_history[int'((edge_number - back) % HISTORY)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Expected read data at the edge that accepts AR
  function automatic void expect_read(input logic [7:0] address, input longint edge_number);
    read_address       = address;
    read_expected      = '0;
    read_expected_resp = OKAY;
    read_is_range      = 1'b0;
    read_unchecked     = falling(CFG);
    read_zero_allowed  = core_reset_near(edge_number);
    read_must_be_zero  = low_edges[CORE] >= 6;
    if (address == SEED_ADDRESS || address == PARTITIONS_ADDRESS || address == BURST_LENGTH_ADDRESS) begin
      read_expected = register_value[address[3:2]];
    end else if (address == STATUS_ADDRESS) begin
      read_is_range = 1'b0;
    end else if (address >= ROWS_IN_ADDRESS && address <= STALL_CYCLES_ADDRESS && address[1:0] == 2'b00) begin
      int which;
      which         = int'(address - ROWS_IN_ADDRESS) / 4;
      read_is_range = 1'b1;
      read_low      = counter_history[which][int'((edge_number - 3) % HISTORY)];
      read_high     = counter_history[which][int'((edge_number - 1) % HISTORY)];
      if (which == STALL_CYCLES) begin
        read_high = read_high + stall_slack;
      end
    end else if (address >= SEQUENCE_ADDRESS && address[1:0] == 2'b00 && address < SEQUENCE_ADDRESS + 8'h40) begin
      int partition;
      partition     = int'(address - SEQUENCE_ADDRESS) / 4;
      read_is_range = 1'b1;
      read_low      = sequence_low[partition] & 32'hFFFF;
      read_high     = read_low + (sequence_high[partition] - sequence_low[partition]);
    end else begin
      read_expected_resp = SLVERR;
    end
  endfunction

  function automatic void check_read(input logic [31:0] data, input logic [1:0] response);
    if (read_unchecked) begin
      return;
    end
    if (response != read_expected_resp) begin
      bench_error($sformatf("read of 0x%02h answered %b, expected %b", read_address, response, read_expected_resp));
      return;
    end
    if (read_must_be_zero && (read_address == STATUS_ADDRESS || read_is_range) && data != 0) begin
      bench_error($sformatf("read of 0x%02h gave 0x%08h in a core reset, expected zero", read_address, data));
      status_expect = -1;
    end else if (read_address == STATUS_ADDRESS) begin
      check_status(data);
    end else if (read_is_range) begin
      int unsigned value;
      value = data;
      if (read_address >= SEQUENCE_ADDRESS) begin
        if (data[31:16] != 0) begin
          bench_error($sformatf("SEQUENCE read 0x%08h has bits above 15", data));
        end
        if (((value - read_low) & 32'hFFFF) > read_high - read_low && !(read_zero_allowed && value == 0)) begin
          bench_error($sformatf("read of 0x%02h gave %0d, expected %0d to %0d", read_address, value, read_low, read_high));
        end
      end else if (value - read_low > read_high - read_low && !(read_zero_allowed && value == 0)) begin
        bench_error($sformatf("read of 0x%02h gave %0d, expected %0d to %0d", read_address, value, read_low, read_high));
      end
    end else if (data != read_expected) begin
      bench_error($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", read_address, data, read_expected));
    end
  endfunction

  // STATUS: bit 0 follows the ingress batch within two edges, bit 1 is clear
  // when no flush mark is due, and both read zero in a core reset.
  longint status_edge = 0;

  function automatic void check_status(input logic [31:0] data);
    int back;
    bit steady;
    if (data[31:2] != 0) begin
      bench_error($sformatf("STATUS 0x%08h has bits above 1", data));
    end
    if (read_zero_allowed) begin
      status_expect = -1;
      return;
    end
    steady = 1'b1;
    for (back = 2; back <= 3; back++) begin
      if (open_history[int'((status_edge - back) % HISTORY)] != open_history[int'((status_edge - 1) % HISTORY)]) begin
        steady = 1'b0;
      end
    end
    if (steady && data[0] != open_history[int'((status_edge - 1) % HISTORY)]) begin
      bench_error($sformatf("STATUS bit 0 is %b, the ingress batch is %s (last TLAST %0d edges before, flush %s)", data[0],
                            open_history[int'((status_edge - 1) % HISTORY)] ? "open" : "closed",
                            status_edge - last_tlast_edge, mark_due() ? "pending" : "done"));
    end
    if (data[1] && !mark_due() && status_edge - last_tlast_edge > 3) begin
      bench_error("STATUS bit 1 set with no batch end pending");
    end
    if (status_expect >= 0 && data[1:0] != status_expect[1:0]) begin
      bench_error($sformatf("STATUS reads %b, expected %b", data[1:0], status_expect[1:0]));
    end
    status_expect = -1;
  endfunction

  // Effect of an accepted write on the register model
  function automatic void apply_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    write_setting  = -1;
    write_expected = SLVERR;
    if (address == SEED_ADDRESS) begin
      value = register_value[0];
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          value[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      write_expected = OKAY;
      if (strobe != 0) begin
        register_value[0] = value;
        write_setting     = 0;
        setting_changed(0, value);
      end
    end else if (address == PARTITIONS_ADDRESS) begin
      if (strobe[0] && data[7:0] >= 1 && data[7:0] <= 16) begin
        write_expected    = OKAY;
        register_value[1] = {24'd0, data[7:0]};
        write_setting     = 1;
        setting_changed(1, register_value[1]);
      end
    end else if (address == BURST_LENGTH_ADDRESS) begin
      if (strobe[0] && data[7:0] >= 4 && data[7:0] <= 124 && data[1:0] == 2'b00) begin
        write_expected    = OKAY;
        register_value[2] = {24'd0, data[7:0]};
        write_setting     = 2;
        setting_changed(2, register_value[2]);
      end
    end
  endfunction

  always @(posedge clk_cfg) begin
    bit aw_take;
    bit w_take;
    bit ar_take;
    bit b_take;
    bit r_take;

    track_reset(CFG, rst_cfg_n);
    if (low_edges[CFG] == 1) begin
      for (int index = 0; index < 3; index++) begin
        setting_changed(index, index == 0 ? SEED_DEFAULT : (index == 1 ? PARTITIONS_DEFAULT : BURST_LENGTH_DEFAULT));
      end
    end
    if (low_edges[CFG] == 4) begin
      register_value[0] = SEED_DEFAULT;
      register_value[1] = PARTITIONS_DEFAULT;
      register_value[2] = BURST_LENGTH_DEFAULT;
      write_pending     = 1'b0;
      read_pending      = 1'b0;
      for (int index = 0; index < 3; index++) begin
        setting_response_seen(index);
      end
    end

    aw_take = s_axil_awvalid && s_axil_awready;
    w_take  = s_axil_wvalid && s_axil_wready;
    ar_take = s_axil_arvalid && s_axil_arready;
    b_take  = s_axil_bvalid && s_axil_bready;
    r_take  = s_axil_rvalid && s_axil_rready;

    if (judged[CFG]) begin
      // Ports in reset and just after it
      if (ports_quiet(CFG) && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        bench_error($sformatf("clk_cfg in reset (pin low for %0d edges) but an AXI4-Lite ready or valid is high", low_edges[CFG]));
      end
      if (rise_edges[CFG] >= 1 && rise_edges[CFG] <= 2 && (aw_take || w_take || ar_take)) begin
        bench_error($sformatf("AXI4-Lite transfer at edge %0d after the clk_cfg reset", rise_edges[CFG]));
      end
      if (rise_edges[CFG] == 1) begin
        first_write_offered = s_axil_awvalid && s_axil_wvalid;
        first_read_offered  = s_axil_arvalid;
      end
      if (first_write_offered && (aw_take || !s_axil_awvalid)) begin
        first_write_offered = 1'b0;
      end
      if (first_read_offered && (ar_take || !s_axil_arvalid)) begin
        first_read_offered = 1'b0;
      end
      if ((first_write_offered || first_read_offered) && rise_edges[CFG] >= 5) begin
        bench_error("access offered from the first cycle after the clk_cfg reset not accepted by edge 5");
        first_write_offered = 1'b0;
        first_read_offered  = 1'b0;
      end

      // Held responses
      if (!falling(CFG) && !previous_cfg_falling && !in_reset(CFG)) begin
        if (previous_bvalid && !previous_bready && (!s_axil_bvalid || s_axil_bresp != previous_bresp)) begin
          bench_error("write response changed before it was taken");
        end
        if (previous_rvalid && !previous_rready && (!s_axil_rvalid || s_axil_rdata != previous_rdata || s_axil_rresp != previous_rresp)) begin
          bench_error("read response changed before it was taken");
        end
        if (s_axil_bvalid && !write_pending) begin
          bench_error("BVALID with no write accepted");
        end
        if (s_axil_rvalid && !read_pending) begin
          bench_error("RVALID with no read accepted");
        end
      end

      // Responses
      if (s_axil_bvalid && write_pending && !write_response_seen) begin
        write_response_seen = 1'b1;
        if (write_setting >= 0) begin
          setting_response_seen(write_setting);
        end
      end
      if (b_take && write_pending) begin
        if (s_axil_bresp != write_expected && !falling(CFG)) begin
          bench_error($sformatf("write answered %b, expected %b", s_axil_bresp, write_expected));
        end
        write_pending = 1'b0;
      end
      if (r_take && read_pending) begin
        check_read(s_axil_rdata, s_axil_rresp);
        read_pending = 1'b0;
      end

      // Requests; a read at the edge of a write sees the old value
      if (aw_take != w_take) begin
        bench_error($sformatf("AW and W accepted at different edges (AW %b, W %b)", aw_take, w_take));
      end
      if (ar_take) begin
        if (read_pending) begin
          bench_error("AR accepted while a read response is pending");
        end
        status_edge = core_edge;
        expect_read(s_axil_araddr, core_edge);
        read_pending = 1'b1;
      end
      if (aw_take && w_take) begin
        if (write_pending) begin
          bench_error("AW and W accepted while a write response is pending");
        end
        apply_write(s_axil_awaddr, s_axil_wdata, s_axil_wstrb);
        write_pending       = 1'b1;
        write_response_seen = 1'b0;
      end
    end

    previous_bvalid      = s_axil_bvalid;
    previous_bready      = s_axil_bready;
    previous_bresp       = s_axil_bresp;
    previous_rvalid      = s_axil_rvalid;
    previous_rready      = s_axil_rready;
    previous_rdata       = s_axil_rdata;
    previous_rresp       = s_axil_rresp;
    previous_cfg_falling = falling(CFG);
  end

  // --------------------------------------------------------------------------
  // Pass-through monitor
  // --------------------------------------------------------------------------

  bit            nb_history_valid [8];
  logic [511:0]  nb_history_data  [8];
  bit            nb_low_history   [8];
  int            nb_rise_history  [8];
  int            nb_words_in      = 0;
  int            nb_words_out     = 0;

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      nb_history_valid[slot] = 1'b0;
      nb_history_data[slot]  = '0;
      nb_low_history[slot]   = 1'b1;
      nb_rise_history[slot]  = 0;
    end
  end

  always @(posedge clk_nb) begin
    int  slot;
    int  source;
    bit  droppable;
    bit  dropped;

    track_reset(NB, rst_nb_n);
    slot = int'(nb_edge % 8);
    nb_history_valid[slot] = nb_in_valid;
    nb_history_data[slot]  = nb_in_data;
    nb_low_history[slot]   = !rst_nb_n;
    nb_rise_history[slot]  = rise_edges[NB];

    // The word out now was sampled two edges ago
    if (judged[NB] && nb_edge >= 3) begin
      source    = int'((nb_edge - 2) % 8);
      droppable = 1'b0;
      for (int back = -1; back <= 3; back++) begin
        if (nb_low_history[int'((nb_edge - 2 - back) % 8)]) begin
          droppable = 1'b1;
        end
      end
      dropped = nb_rise_history[source] >= 1 && nb_rise_history[source] <= 2;
      if (ports_quiet(NB) && nb_out_valid) begin
        bench_error("nb_out_valid high in the clk_nb reset");
      end else if (nb_out_valid) begin
        if (!nb_history_valid[source]) begin
          bench_error("nb_out_valid high with no word two clk_nb cycles before");
        end else if (nb_out_data != nb_history_data[source]) begin
          bench_error("nb_out_data is not the word taken two clk_nb cycles before");
        end else if (dropped) begin
          bench_error("word taken at edge 1 or 2 after the clk_nb reset was passed");
        end
        nb_words_out++;
      end else if (nb_history_valid[source] && !droppable) begin
        bench_error("word taken two clk_nb cycles before did not appear");
      end
      if (nb_history_valid[source]) begin
        nb_words_in++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    int           gap;
  } beat_t;

  beat_t         stimulus [$];
  beat_t         staged_beat;
  beat_t         shown_beat;
  bit            staged      = 1'b0;
  bit            presenting  = 1'b0;
  int            gap_left    = 0;

  always @(negedge clk_core) begin
    if (presenting && ingress_taken) begin
      presenting = 1'b0;
    end
    ingress_taken = 1'b0;
    if (!presenting) begin
      if (!staged && stimulus.size() > 0) begin
        staged_beat = stimulus.pop_front();
        staged      = 1'b1;
        gap_left    = staged_beat.gap;
      end
      if (staged) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          shown_beat = staged_beat;
          staged     = 1'b0;
          presenting = 1'b1;
        end
      end
    end
    s_axis_tvalid <= presenting;
    if (presenting) begin
      s_axis_tdata <= shown_beat.data;
      s_axis_tkeep <= shown_beat.keep;
      s_axis_tlast <= shown_beat.last;
    end else begin
      s_axis_tdata <= random_256();
      s_axis_tkeep <= $urandom;
      s_axis_tlast <= $urandom_range(1, 0);
    end
  end

  function automatic bit ingress_busy();
    return presenting || staged || stimulus.size() > 0;
  endfunction

  // --------------------------------------------------------------------------
  // Egress ready driver
  // --------------------------------------------------------------------------

  int            ready_mode    = ALWAYS;
  int            ready_percent = 100;
  int            ready_run     = 0;
  bit            ready_state   = 1'b1;

  always @(negedge clk_core) begin
    case (ready_mode)
      ALWAYS: ready_state = 1'b1;
      NEVER:  ready_state = 1'b0;
      RANDOM: ready_state = $urandom_range(99, 0) < ready_percent;
      default: begin
        if (ready_run == 0) begin
          ready_state = !ready_state;
          ready_run   = ready_state ? $urandom_range(40, 1) : $urandom_range(60, 1);
        end
        ready_run--;
      end
    endcase
    m_axis_tready <= ready_state;
  end

  // --------------------------------------------------------------------------
  // Pass-through driver
  // --------------------------------------------------------------------------

  // nb_reset_request starts a pulse at the next falling clk_nb edge; the
  // first word after it is offered in the first cycle.
  int            nb_percent       = 0;
  bit            nb_script        [$];
  int            nb_reset_request = 0;
  int            nb_reset_left    = 0;
  int            nb_force         = 0;

  always @(negedge clk_nb) begin
    bit valid;
    if (nb_reset_request > 0) begin
      rst_nb_n         = 1'b0;
      nb_reset_left    = nb_reset_request;
      nb_reset_request = 0;
    end else if (nb_reset_left > 0) begin
      nb_reset_left--;
      if (nb_reset_left == 0) begin
        rst_nb_n = 1'b1;
        nb_force = 5;
      end
    end
    if (nb_force > 0) begin
      valid = 1'b1;
      nb_force--;
    end else if (nb_script.size() > 0) begin
      valid = nb_script.pop_front();
    end else begin
      valid = $urandom_range(99, 0) < nb_percent;
    end
    nb_in_valid <= valid;
    nb_in_data  <= random_512();
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Drive point: half a clk_core period after a rising clk_cfg edge
  task automatic cfg_drive_point();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  // Each channel has a request process, which presents AW and W (or AR) and
  // may start the next transfer while a response is still held, and a
  // response process. A transfer is abandoned when the clk_cfg reset pin
  // falls. The tasks below post a request and wait for its result.
  typedef struct {
    int          ticket;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          lead;
    int          delay;
  } request_t;

  request_t      write_requests  [$];
  request_t      write_accepted  [$];
  request_t      read_requests   [$];
  request_t      read_accepted   [$];
  int            write_posted    = 0;
  int            write_started   = 0;
  int            write_handed    = 0;
  int            write_answered  = 0;
  int            read_posted     = 0;
  int            read_started    = 0;
  int            read_handed     = 0;
  int            read_answered   = 0;
  bit            write_done      [64];
  logic [1:0]    write_response  [64];
  bit            write_complete  [64];
  bit            read_done       [64];
  logic [31:0]   read_data       [64];
  logic [1:0]    read_response   [64];
  bit            read_complete   [64];

  task automatic finish_write(input int ticket, input logic [1:0] response, input bit completed);
    write_response[ticket % 64] = response;
    write_complete[ticket % 64] = completed;
    write_done[ticket % 64]     = 1'b1;
  endtask

  task automatic finish_read(input int ticket, input logic [31:0] data, input logic [1:0] response, input bit completed);
    read_data[ticket % 64]     = data;
    read_response[ticket % 64] = response;
    read_complete[ticket % 64] = completed;
    read_done[ticket % 64]     = 1'b1;
  endtask

  // Write request: lead > 0 raises AW that many cycles before W, lead < 0 W first
  task automatic present_write(input request_t request, output bit taken);
    int cycles;
    bit reset_seen;
    s_axil_awaddr  <= request.address;
    s_axil_wdata   <= request.data;
    s_axil_wstrb   <= request.strobe;
    s_axil_awvalid <= (request.lead >= 0);
    s_axil_wvalid  <= (request.lead <= 0);
    taken  = 1'b0;
    cycles = 0;
    while (!taken) begin
      @(posedge clk_cfg);
      taken      = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
      reset_seen = !rst_cfg_n;
      cycles++;
      @(negedge clk_core);
      if (reset_seen) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        taken = 1'b0;
        return;
      end
      if (taken) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
      end else if (cycles >= (request.lead < 0 ? -request.lead : request.lead)) begin
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid  <= 1'b1;
      end
      if (!taken && cycles > 300) begin
        bench_error($sformatf("write of 0x%02h not accepted", request.address));
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        return;
      end
    end
  endtask

  initial begin : write_request_process
    request_t request;
    bit       taken;
    forever begin
      wait (write_started < write_posted);
      request = write_requests.pop_front();
      write_started++;
      present_write(request, taken);
      if (taken) begin
        write_accepted.push_back(request);
        write_handed++;
      end else begin
        finish_write(request.ticket, 2'b11, 1'b0);
      end
    end
  end

  initial begin : write_response_process
    request_t   request;
    int         cycles;
    bit         reset_seen;
    bit         answered;
    logic [1:0] response;
    forever begin
      wait (write_answered < write_handed);
      request = write_accepted.pop_front();
      write_answered++;
      if (request.delay > 0) begin
        s_axil_bready <= 1'b0;
      end
      answered = 1'b0;
      cycles   = 0;
      while (!answered) begin
        @(posedge clk_cfg);
        reset_seen = !rst_cfg_n;
        if (s_axil_bvalid && s_axil_bready && !reset_seen) begin
          response = s_axil_bresp;
          answered = 1'b1;
        end
        cycles++;
        @(negedge clk_core);
        if (reset_seen) begin
          break;
        end
        if (cycles >= request.delay) begin
          s_axil_bready <= 1'b1;
        end
        if (!answered && cycles > 300) begin
          bench_error($sformatf("no write response for 0x%02h", request.address));
          break;
        end
      end
      s_axil_bready <= 1'b1;
      finish_write(request.ticket, answered ? response : 2'b11, answered);
    end
  end

  initial begin : read_request_process
    request_t request;
    int       cycles;
    bit       taken;
    bit       reset_seen;
    forever begin
      wait (read_started < read_posted);
      request = read_requests.pop_front();
      read_started++;
      s_axil_araddr  <= request.address;
      s_axil_arvalid <= 1'b1;
      taken  = 1'b0;
      cycles = 0;
      while (!taken) begin
        @(posedge clk_cfg);
        taken      = s_axil_arvalid && s_axil_arready;
        reset_seen = !rst_cfg_n;
        cycles++;
        @(negedge clk_core);
        if (reset_seen) begin
          taken = 1'b0;
          break;
        end
        if (!taken && cycles > 300) begin
          bench_error($sformatf("read of 0x%02h not accepted", request.address));
          break;
        end
      end
      s_axil_arvalid <= 1'b0;
      if (taken) begin
        read_accepted.push_back(request);
        read_handed++;
      end else begin
        finish_read(request.ticket, '0, 2'b11, 1'b0);
      end
    end
  end

  initial begin : read_response_process
    request_t    request;
    int          cycles;
    bit          reset_seen;
    bit          answered;
    logic [31:0] data;
    logic [1:0]  response;
    forever begin
      wait (read_answered < read_handed);
      request = read_accepted.pop_front();
      read_answered++;
      if (request.delay > 0) begin
        s_axil_rready <= 1'b0;
      end
      answered = 1'b0;
      cycles   = 0;
      while (!answered) begin
        @(posedge clk_cfg);
        reset_seen = !rst_cfg_n;
        if (s_axil_rvalid && s_axil_rready && !reset_seen) begin
          data     = s_axil_rdata;
          response = s_axil_rresp;
          answered = 1'b1;
        end
        cycles++;
        @(negedge clk_core);
        if (reset_seen) begin
          break;
        end
        if (cycles >= request.delay) begin
          s_axil_rready <= 1'b1;
        end
        if (!answered && cycles > 300) begin
          bench_error($sformatf("no read response for 0x%02h", request.address));
          break;
        end
      end
      s_axil_rready <= 1'b1;
      finish_read(request.ticket, answered ? data : '0, answered ? response : 2'b11, answered);
    end
  end

  // immediate presents the request at once; otherwise at the next drive point
  task automatic axil_write(input  logic [7:0]  address,
                            input  logic [31:0] data,
                            input  logic [3:0]  strobe,
                            input  int          lead,
                            input  int          response_delay,
                            input  bit          immediate,
                            output logic [1:0]  response,
                            output bit          completed);
    request_t request;
    int       slot;
    if (!immediate) begin
      cfg_drive_point();
    end
    request.ticket  = write_posted;
    request.address = address;
    request.data    = data;
    request.strobe  = strobe;
    request.lead    = lead;
    request.delay   = response_delay;
    slot            = request.ticket % 64;
    write_done[slot] = 1'b0;
    write_requests.push_back(request);
    write_posted++;
    wait (write_done[slot]);
    response  = write_response[slot];
    completed = write_complete[slot];
  endtask

  task automatic axil_read(input  logic [7:0]  address,
                           input  int          response_delay,
                           input  bit          immediate,
                           output logic [31:0] data,
                           output logic [1:0]  response,
                           output bit          completed);
    request_t request;
    int       slot;
    if (!immediate) begin
      cfg_drive_point();
    end
    request.ticket  = read_posted;
    request.address = address;
    request.data    = '0;
    request.strobe  = '0;
    request.lead    = 0;
    request.delay   = response_delay;
    slot            = request.ticket % 64;
    read_done[slot] = 1'b0;
    read_requests.push_back(request);
    read_posted++;
    wait (read_done[slot]);
    data      = read_data[slot];
    response  = read_response[slot];
    completed = read_complete[slot];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         completed;
    axil_write(address, data, strobe, 0, 0, 1'b0, response, completed);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axil_read(address, 0, 1'b0, data, response, completed);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data != value) begin
      bench_error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, value));
    end
  endtask

  task automatic expect_status(input int value);
    logic [31:0] data;
    status_expect = value;
    read_register(STATUS_ADDRESS, data);
  endtask

  // Every counter and SEQUENCE_p; exact when the core is quiet
  task automatic read_all_counters();
    logic [31:0] data;
    for (int which = 0; which < COUNTERS; which++) begin
      read_register(ROWS_IN_ADDRESS + 8'(4 * which), data);
    end
    for (int partition = 0; partition < 16; partition++) begin
      read_register(SEQUENCE_ADDRESS + 8'(4 * partition), data);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int unsigned   next_row_id    = 1;
  logic [31:0]   gen_seed       = SEED_DEFAULT;
  int            gen_count      = 16;
  int            gen_mode       = UNIFORM;
  int            hot_partition  = 0;
  int            hot_percent    = 100;
  int            gen_sequence   [16];

  initial begin
    for (int p = 0; p < 16; p++) begin
      gen_sequence[p] = 0;
    end
  end

  function automatic logic [31:0] key_in(input int partition, input logic [31:0] seed, input int count);
    logic [31:0] key;
    int          target;
    target = partition % count;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      key = $urandom;
      if (reference_hash::partition_of(seed, key, count) == target) begin
        return key;
      end
    end
    return key;
  endfunction

  function automatic logic [31:0] key_for(input int partition);
    return key_in(partition, gen_seed, gen_count);
  endfunction

  function automatic logic [63:0] new_row(input logic [31:0] key);
    logic [63:0] row;
    row = {next_row_id[31:0], key};
    next_row_id++;
    gen_sequence[reference_hash::partition_of(gen_seed, key, gen_count)]++;
    return row;
  endfunction

  // Byte groups all ones, or one random nonzero pattern when partial is set
  function automatic logic [7:0] keep_byte(input bit valid, input bit partial);
    if (!valid) begin
      return 8'h00;
    end
    if (partial) begin
      return 8'(1 << $urandom_range(7, 0));
    end
    return 8'hFF;
  endfunction

  function automatic void push_rows(input logic [31:0] keys [4], input bit [3:0] valid, input bit last,
                                    input int gap, input bit partial = 1'b0);
    beat_t beat;
    beat.data = random_256();
    for (int lane = 0; lane < 4; lane++) begin
      beat.keep[8*lane +: 8] = keep_byte(valid[lane], partial && $urandom_range(1, 0));
      if (valid[lane]) begin
        beat.data[64*lane +: 64] = new_row(keys[lane]);
      end
    end
    beat.last = last;
    beat.gap  = gap;
    stimulus.push_back(beat);
  endfunction

  // Four distinct partitions whose next tags share a bank
  function automatic void same_bank_keys(output logic [31:0] keys [4]);
    int members [8];
    int chosen  [4];
    int best;
    int found;
    for (int bank = 0; bank < 8; bank++) begin
      members[bank] = 0;
    end
    for (int p = 0; p < gen_count; p++) begin
      members[gen_sequence[p] % 8]++;
    end
    best = 0;
    for (int bank = 1; bank < 8; bank++) begin
      if (members[bank] > members[best]) begin
        best = bank;
      end
    end
    found = 0;
    for (int step = 0; step < 16 && found < 4; step++) begin
      int p;
      p = (step + int'($urandom_range(15, 0))) % gen_count;
      if (gen_sequence[p] % 8 == best) begin
        bit repeated;
        repeated = 1'b0;
        for (int index = 0; index < found; index++) begin
          if (chosen[index] == p) begin
            repeated = 1'b1;
          end
        end
        if (!repeated) begin
          chosen[found] = p;
          found++;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = key_for(lane < found ? chosen[lane] : int'($urandom_range(15, 0)));
    end
  endfunction

  // Keys of the rate phases, the same stream as the queue model's rate_key
  int            rate_seed      = 1;
  int            rate_index     = 0;

  function automatic logic [31:0] rate_key(input int seed, input int index);
    logic [31:0] value;
    value = {seed[7:0], index[23:0]};
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic void push_generated(input int null_percent, input bit last, input int gap);
    logic [31:0] keys [4];
    bit   [3:0]  valid;
    for (int lane = 0; lane < 4; lane++) begin
      valid[lane] = $urandom_range(99, 0) >= null_percent;
      keys[lane]  = $urandom;
      if (gen_mode == RATE) begin
        keys[lane] = rate_key(rate_seed, rate_index);
        rate_index++;
      end
      if (gen_mode == HOT && $urandom_range(99, 0) < hot_percent) begin
        keys[lane] = key_for(hot_partition);
      end
    end
    if (gen_mode == SAME_BANK) begin
      same_bank_keys(keys);
    end
    push_rows(keys, valid, last, gap);
  endfunction

  // Keep the ingress fed for a number of cycles. With gap_percent 0 the
  // queue never runs dry, so s_axis_tvalid stays high.
  int            stream_left       = 0;
  int            stream_nulls      = 0;
  int            stream_gaps       = 0;
  int            stream_last_every = 0;

  always @(posedge clk_core) begin
    if (stream_left > 0) begin
      while (stimulus.size() < 4) begin
        bit last;
        int gap;
        last = stream_last_every > 0 && $urandom_range(stream_last_every - 1, 0) == 0;
        gap  = $urandom_range(99, 0) < stream_gaps ? $urandom_range(4, 1) : 0;
        push_generated(stream_nulls, last, gap);
      end
      stream_left--;
    end
  end

  task automatic stream(input int cycles, input int null_percent, input int gap_percent, input int last_every);
    stream_nulls      = null_percent;
    stream_gaps       = gap_percent;
    stream_last_every = last_every;
    stream_left       = cycles;
    wait (stream_left == 0);
  endtask

  task automatic wait_ingress();
    int cycles;
    cycles = 0;
    while (ingress_busy()) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 20000) begin
        bench_error("ingress did not take the queued beats");
        return;
      end
    end
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic void push_last(input int gap, input bit [3:0] valid = 4'hF);
    logic [31:0] keys [4];
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = $urandom;
    end
    push_rows(keys, valid, 1'b1, gap);
  endfunction

  // Wait until every due row and TUSER beat has left. A quiet egress ends
  // the wait early so that rows still due are reported, not timed out.
  int            drain_posted   = 0;
  int            drain_finished = 0;

  initial begin : drain_process
    int cycles;
    int quiet;
    forever begin
      wait (drain_finished < drain_posted);
      cycles = 0;
      while (ingress_busy() && cycles < 20000) begin
        @(posedge clk_core);
        cycles++;
      end
      if (ingress_busy()) begin
        bench_error("ingress did not take the queued beats");
      end
      cycles = 0;
      quiet  = 0;
      while (due_items() > 0) begin
        @(posedge clk_core);
        cycles++;
        quiet = (core_edge == last_egress_edge || ingress_busy()) ? 0 : quiet + 1;
        if (quiet > 600) begin
          break;
        end
        if (cycles > 20000) begin
          bench_error("egress did not drain");
          break;
        end
      end
      close_drained_items();
      drain_finished++;
    end
  end

  task automatic wait_drain();
    drain_posted++;
    wait (drain_finished == drain_posted);
  endtask

  // Settings through the registers, then enough idle cycles to take effect
  task automatic configure(input logic [31:0] seed, input int count, input int burst_length);
    gen_seed  = seed;
    gen_count = count;
    write_register(SEED_ADDRESS, seed);
    write_register(PARTITIONS_ADDRESS, count);
    write_register(BURST_LENGTH_ADDRESS, burst_length);
    core_cycles(8);
  endtask

  function automatic int random_burst_length();
    return 4 * int'($urandom_range(31, 1));
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    cfg_drive_point();
    rst_cfg_n = 1'b0;
    repeat (cycles) cfg_drive_point();
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_nb_reset(input int cycles);
    nb_reset_request = cycles;
    wait (nb_reset_request == 0);
    wait (nb_reset_left == 0);
  endtask

  // Move the present time clear of every clk_nb edge
  task automatic clear_of_nb();
    real since;
    since = $realtime - nb_rise_time;
    while (since < 0.05 || (since > 0.45 && since < 0.55) || since > 0.95) begin
      #(0.1);
      since = $realtime - nb_rise_time;
    end
  endtask

  task automatic start_run();
    gen_seed  = SEED_DEFAULT;
    gen_count = 16;
    repeat (40) @(negedge clk_core);
    cfg_drive_point();
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    @(negedge clk_nb);
    rst_nb_n   = 1'b1;
    core_cycles(12);
  endtask

  // Final drain and the quiet-state register check
  task automatic finish_run();
    ready_mode = ALWAYS;
    gen_mode   = UNIFORM;
    push_last(0);
    wait_drain();
    core_cycles(20);
    read_all_counters();
    expect_status(0);
    core_cycles(20);
    if (due_items() != 0) begin
      bench_error("rows still due at the end of the run");
    end
    nb_percent = 0;
    repeat (4) @(posedge clk_nb);
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------

  localparam int WARM_CYCLES    = 1000;
  localparam int MEASURE_CYCLES = 4000;

  task automatic test_workload();
    int   total;
    int   best;
    int   window;
    real  sustained;
    real  peak;
    logic [31:0] data;

    start_run();
    configure($urandom, 16, 32);
    ready_mode = ALWAYS;
    nb_percent = 50;
    gen_mode   = UNIFORM;

    fork
      begin
        stream(WARM_CYCLES, 0, 0, 0);
        measuring  = 1'b1;
        rate_count = 0;
        stream(MEASURE_CYCLES, 0, 0, 0);
        measuring  = 1'b0;
        push_last(0);
      end
      begin
        for (int read = 0; read < 16; read++) begin
          core_cycles(300);
          read_register(8'(4 * (read % 9)), data);
        end
      end
    join

    // Figures
    total = 0;
    best  = 0;
    window = 0;
    for (int index = 0; index < rate_count; index++) begin
      total  += rate_rows[index];
      window += rate_rows[index];
      if (index >= 64) begin
        window -= rate_rows[index - 64];
      end
      if (index >= 63 && window > best) begin
        best = window;
      end
    end
    sustained = rate_count > 0 ? real'(total) / real'(rate_count) : 0.0;
    peak      = real'(best) / 64.0;
    $display("FIGURE sustained_rows_per_cycle %0.3f", sustained);
    $display("FIGURE peak_rows_per_cycle %0.3f", peak);
    if (sustained < 3.8) begin
      bench_error($sformatf("sustained rate %0.3f rows per cycle is below 3.8", sustained));
    end
    if (peak < 4.0) begin
      bench_error($sformatf("peak rate %0.3f rows per cycle is below 4.0", peak));
    end
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: backpressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    logic [31:0] data;
    start_run();
    configure($urandom, 16, 32);
    nb_percent = 30;

    // Random ready, gaps, null rows and batch ends
    ready_mode    = RANDOM;
    ready_percent = 60;
    stream(1800, 15, 30, 120);

    // Long stalls; settings change inside an open batch
    ready_mode = BURSTY;
    fork
      stream(1400, 10, 10, 150);
      begin
        core_cycles(300);
        gen_count = 11;
        write_register(PARTITIONS_ADDRESS, 11);
        write_register(BURST_LENGTH_ADDRESS, 16);
        read_register(STALL_CYCLES_ADDRESS, data);
        read_register(ROWS_OUT_ADDRESS, data);
      end
    join

    // Egress stopped until the ingress fills
    ready_mode = NEVER;
    stream(400, 0, 0, 0);
    read_register(STALL_CYCLES_ADDRESS, data);
    ready_mode    = RANDOM;
    ready_percent = 90;
    stream(300, 5, 5, 0);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Late writes
  // --------------------------------------------------------------------------

  // Single rows packed four to an ingress beat
  logic [31:0]   packed_keys   [4];
  int            packed_count  = 0;

  function automatic void pack_row(input int partition);
    packed_keys[packed_count] = key_for(partition);
    packed_count++;
    if (packed_count == 4) begin
      push_rows(packed_keys, 4'hF, 1'b0, 0);
      packed_count = 0;
    end
  endfunction

  function automatic void pack_flush(input int gap);
    bit [3:0] valid;
    if (packed_count > 0) begin
      valid = 4'((1 << packed_count) - 1);
      for (int lane = packed_count; lane < 4; lane++) begin
        packed_keys[lane] = $urandom;
      end
      push_rows(packed_keys, valid, 1'b0, gap);
      packed_count = 0;
    end
  endfunction

  // Other partitions whose next tags are steered into one bank
  function automatic void steer_fillers(input int hot, input int bank, input int count, output int fillers [11]);
    bit taken [16];
    for (int p = 0; p < 16; p++) begin
      taken[p] = (p == hot);
    end
    for (int index = 0; index < count; index++) begin
      int best;
      int best_distance;
      best          = -1;
      best_distance = 8;
      for (int p = 0; p < 16; p++) begin
        int distance;
        distance = (bank - gen_sequence[p] % 8 + 8) % 8;
        if (!taken[p] && distance < best_distance) begin
          best          = p;
          best_distance = distance;
        end
      end
      taken[best]    = 1'b1;
      fillers[index] = best;
      repeat (best_distance) pack_row(best);
    end
    pack_flush(0);
  endfunction

  // Tags t to t+2 of the hot partition go in one beat and t+3 in the next,
  // behind seven rows of other partitions for its bank. The write of t+3 then
  // lands several cycles after the rest of its burst (bursts of four start at
  // t), which is when a commit that passed it early would let the egress read
  // a stale row.
  task automatic late_write_pattern(input int hot);
    logic [31:0] keys [4];
    int          fillers [11];
    int          bank;
    bank = (gen_sequence[hot] + 3) % 8;
    steer_fillers(hot, bank, 7, fillers);
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = key_for(hot);
    end
    push_rows(keys, 4'b0111, 1'b0, 6);
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = key_for(fillers[lane]);
    end
    push_rows(keys, 4'hF, 1'b0, 0);
    for (int lane = 0; lane < 3; lane++) begin
      keys[lane] = key_for(fillers[4 + lane]);
    end
    keys[3] = key_for(hot);
    push_rows(keys, 4'hF, 1'b0, 0);
  endtask

  // Hot rows until the partition's tag has the given value mod 4, then a
  // batch end, so that its bursts start on that value
  task automatic align_partition(input int hot, input int residue);
    repeat ((residue - gen_sequence[hot] % 4 + 4) % 4) pack_row(hot);
    pack_flush(0);
    push_last(0, 4'b0000);
    wait_drain();
  endtask

  task automatic late_writes(input int hot, input int first_patterns, input int third_patterns);
    // A full-rate lap on aligned beats, so that the late rows reuse slots
    // that were last written and read at full rate
    align_partition(hot, 0);
    repeat (36 * 4) pack_row(hot);

    // Late rows on the first and on the third tag of a group of four
    align_partition(hot, 1);
    repeat (first_patterns) late_write_pattern(hot);
    align_partition(hot, 3);
    repeat (third_patterns) late_write_pattern(hot);
    push_last(0, 4'b0000);
    wait_drain();
  endtask

  // Commit crosses the end of the window into slot 0 and stops at the landing
  // slot (2 or 3), one cycle before the rows from there to slot 4 are written.
  // The row of slot 5 waits behind eleven rows of other partitions in its
  // bank, and the burst of four that ends at slot 5 must wait for it. The
  // flags that commit has just passed are still set in that cycle, because the
  // bitmap clears them one cycle late.
  task automatic wrap_late_pattern(input int hot, input int landing);
    logic [31:0] keys [4];
    int          fillers [11];
    int          after;
    align_partition(hot, 2);
    steer_fillers(hot, 5, 11, fillers);

    // Hot rows up to four before the landing slot, then an idle gap
    repeat ((landing + 124 - gen_sequence[hot] % 128) % 128) pack_row(hot);
    pack_flush(0);

    // Four rows up to the landing slot, then the rows from it to slot 4
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = key_for(hot);
    end
    push_rows(keys, 4'hF, 1'b0, 12);
    after = 5 - landing;
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = key_for(hot);
    end
    push_rows(keys, 4'((1 << after) - 1), 1'b0, 0);

    // Slot 5 behind eleven rows for its bank
    for (int beat = 0; beat < 2; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        keys[lane] = key_for(fillers[4 * beat + lane]);
      end
      push_rows(keys, 4'hF, 1'b0, 0);
    end
    for (int lane = 0; lane < 3; lane++) begin
      keys[lane] = key_for(fillers[8 + lane]);
    end
    keys[3] = key_for(hot);
    push_rows(keys, 4'hF, 1'b0, 0);

    // The batch ends late, so that the flush does not delay the read
    push_last(24, 4'b0000);
    wait_drain();
  endtask

  // --------------------------------------------------------------------------
  // Rates per partition
  // --------------------------------------------------------------------------

  localparam int  RATE_WARM_CYCLES     = 500;
  localparam int  RATE_MEASURE_CYCLES  = 1500;
  localparam int  RATE_BURSTS    [4]   = '{32, 64, 96, 124};
  localparam int  RATE_SEEDS     [5]   = '{1, 2, 3, 4, 5};
  localparam int  SOLO_WARM_CYCLES     = 200;
  localparam int  SOLO_MEASURE_CYCLES  = 600;
  localparam int  SOLO_BURST           = 96;
  localparam int  SOLO_PREFIX          = 3;

  // Bounds from the queue model's rates command for these same phases
  localparam real RATE_TOTAL_BOUND     [4] = '{3.958, 3.958, 2.961, 2.433};
  localparam real RATE_PARTITION_BOUND [4] = '{0.230, 0.221, 0.153, 0.132};
  localparam real SOLO_BOUND               = 3.801;

  // One phase from a core reset, so that the design starts where the queue
  // model does. hot below 0 gives uniform keys from the seed. Otherwise every
  // row goes to partition hot, after a first batch of prefix rows that is
  // flushed, which moves the partition's pointers to prefix.
  task automatic rate_phase(input int burst_length, input int seed, input int hot, input int prefix,
                            input int warm, input int cycles, output int total);
    configure(SEED_DEFAULT, 16, burst_length);
    pulse_core_reset(16);
    core_cycles(8);
    for (int p = 0; p < 16; p++) begin
      gen_sequence[p] = 0;
      rate_out[p]     = 0;
    end
    rate_cycles = 0;
    rate_taken  = 0;
    ready_mode  = ALWAYS;
    if (hot < 0) begin
      gen_mode   = RATE;
      rate_seed  = seed;
      rate_index = 0;
    end else begin
      gen_mode      = HOT;
      hot_partition = hot;
      hot_percent   = 100;
      if (prefix > 0) begin
        repeat (prefix) pack_row(hot);
        pack_flush(0);
        push_last(0, 4'b0000);
        wait_drain();
      end
    end

    stream(warm, 0, 0, 0);
    measuring = 1'b1;
    stream(cycles, 0, 0, 0);
    measuring = 1'b0;
    total     = rate_taken;
    gen_mode  = UNIFORM;
    push_last(0);
    wait_drain();
  endtask

  function automatic real rate_of(input int rows, input int cycles);
    return cycles > 0 ? real'(rows) / real'(cycles) : 0.0;
  endfunction

  // Uniform keys at each burst length over the seeds, then every partition
  // alone. The prefix of three rows puts the commit pointer at the last slot
  // of a group, so that each step reads all three look-ahead flags.
  task automatic rate_phases();
    int    total;
    int    pooled_in;
    int    pooled_out [16];
    int    pooled_cycles;
    real   rate;
    string line;

    for (int burst = 0; burst < 4; burst++) begin
      pooled_in     = 0;
      pooled_cycles = 0;
      for (int p = 0; p < 16; p++) begin
        pooled_out[p] = 0;
      end
      for (int index = 0; index < 5; index++) begin
        rate_phase(RATE_BURSTS[burst], RATE_SEEDS[index], -1, 0, RATE_WARM_CYCLES, RATE_MEASURE_CYCLES, total);
        $display("RATE burst %0d seed %0d: %0.3f rows per cycle", RATE_BURSTS[burst], RATE_SEEDS[index],
                 rate_of(total, rate_cycles));
        pooled_in     += total;
        pooled_cycles += rate_cycles;
        for (int p = 0; p < 16; p++) begin
          pooled_out[p] += rate_out[p];
        end
      end

      rate = rate_of(pooled_in, pooled_cycles);
      $display("RATE burst %0d all seeds: %0.3f rows per cycle (bound %0.3f)", RATE_BURSTS[burst], rate,
               RATE_TOTAL_BOUND[burst]);
      if (rate < RATE_TOTAL_BOUND[burst]) begin
        bench_error($sformatf("rate %0.3f rows per cycle at burst length %0d is below %0.3f", rate,
                              RATE_BURSTS[burst], RATE_TOTAL_BOUND[burst]));
      end

      line = "";
      for (int p = 0; p < 16; p++) begin
        rate = rate_of(pooled_out[p], pooled_cycles);
        line = {line, $sformatf(" %0.3f", rate)};
        if (rate < RATE_PARTITION_BOUND[burst]) begin
          bench_error($sformatf("partition %0d sends %0.3f rows per cycle at burst length %0d, below %0.3f", p, rate,
                                RATE_BURSTS[burst], RATE_PARTITION_BOUND[burst]));
        end
      end
      $display("RATE burst %0d sent per partition:%s (bound %0.3f)", RATE_BURSTS[burst], line,
               RATE_PARTITION_BOUND[burst]);
    end

    for (int p = 0; p < 16; p++) begin
      rate_phase(SOLO_BURST, 0, p, SOLO_PREFIX, SOLO_WARM_CYCLES, SOLO_MEASURE_CYCLES, total);
      rate = rate_of(total, rate_cycles);
      $display("RATE partition %0d alone, burst %0d: %0.3f rows per cycle (bound %0.3f)", p, SOLO_BURST, rate,
               SOLO_BOUND);
      if (rate < SOLO_BOUND) begin
        bench_error($sformatf("partition %0d alone takes %0.3f rows per cycle at burst length %0d, below %0.3f", p,
                              rate, SOLO_BURST, SOLO_BOUND));
      end
    end
    gen_mode = UNIFORM;
  endtask

  // --------------------------------------------------------------------------
  // Test: hot_partition
  // --------------------------------------------------------------------------

  task automatic test_hot_partition();
    start_run();
    watchdog_edges = 100000;
    configure($urandom, 16, 124);
    nb_percent    = 20;
    gen_mode      = HOT;
    hot_partition = $urandom_range(15, 0);
    hot_percent   = 100;

    // Back-to-back bursts of one partition
    ready_mode = ALWAYS;
    stream(1500, 0, 0, 250);

    // Mostly hot under random ready
    hot_percent   = 75;
    ready_mode    = RANDOM;
    ready_percent = 85;
    stream(800, 0, 0, 0);

    // The last of seven partitions
    push_last(0);
    wait_drain();
    configure($urandom, 7, 124);
    hot_partition = 6;
    hot_percent   = 90;
    ready_mode    = ALWAYS;
    stream(600, 0, 0, 0);

    push_last(0);
    wait_drain();
    configure(gen_seed, 7, 120);
    ready_mode = BURSTY;
    stream(400, 5, 0, 0);

    // Late writes inside the bursts of each partition in turn
    push_last(0);
    wait_drain();
    configure($urandom, 16, 4);
    ready_mode = ALWAYS;
    for (int partition = 0; partition < 16; partition++) begin
      late_writes(partition, 32, 8);
    end

    // Late rows just after the window wraps
    for (int partition = 0; partition < 16; partition++) begin
      wrap_late_pattern(partition, 2);
      wrap_late_pattern(partition, 3);
    end

    rate_phases();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: batch_ends
  // --------------------------------------------------------------------------

  task automatic test_batch_ends();
    int counts  [5] = '{16, 5, 1, 9, 16};
    int lengths [5] = '{32, 4, 12, 124, 8};
    start_run();
    nb_percent = 10;

    for (int setting = 0; setting < 5; setting++) begin
      configure($urandom, counts[setting], lengths[setting]);
      ready_mode    = (setting == 3) ? RANDOM : ALWAYS;
      ready_percent = 70;

      // TLAST beat with every pattern of valid rows, behind 0 to 4 beats for
      // the same partitions, at 0 to 7 idle cycles
      for (int pattern = 0; pattern < 16; pattern++) begin
        int          targets [4];
        int          gap;
        int          leading;
        logic [31:0] keys    [4];
        gap     = (pattern * 3 + setting) % 8;
        leading = (pattern + setting) % 5 + (pattern % 4 == 3 ? 12 : 0);
        for (int index = 0; index < 4; index++) begin
          targets[index] = $urandom_range(counts[setting] - 1, 0);
        end
        for (int beat = 0; beat < leading; beat++) begin
          for (int lane = 0; lane < 4; lane++) begin
            keys[lane] = key_for(targets[$urandom_range(3, 0)]);
          end
          push_rows(keys, beat == 1 ? 4'b0000 : 4'(($urandom_range(14, 0)) + 1), 1'b0, 0, beat == 2);
        end
        for (int lane = 0; lane < 4; lane++) begin
          keys[lane] = key_for(targets[$urandom_range(3, 0)]);
        end
        push_rows(keys, 4'(pattern), 1'b1, gap, pattern[0]);

        // Every third batch ends alone; the others follow back to back
        if (pattern % 3 == 0) begin
          wait_drain();
        end
      end
      wait_drain();
    end
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Settings at batch boundaries
  // --------------------------------------------------------------------------

  function automatic void push_partition_beat(input int partition, input bit last);
    logic [31:0] keys [4];
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = key_for(partition);
    end
    push_rows(keys, 4'hF, last, 0);
  endfunction

  // A one-beat batch is taken at the port while the flush of the previous
  // batch is held by a stopped egress. The settings written after its
  // handshake must not reach it.
  task automatic held_one_beat_batch();
    $display("INFO case held_one_beat_batch at %0.3f ns", $realtime);
    configure($urandom, 16, 32);
    ready_mode = NEVER;
    for (int beat = 0; beat < 6; beat++) begin
      push_generated(0, beat == 5, 0);
    end
    push_generated(0, 1'b1, 2);
    wait_ingress();
    core_cycles(6);
    expect_status(2);
    gen_seed  = $urandom;
    gen_count = 5;
    write_register(SEED_ADDRESS, gen_seed);
    write_register(PARTITIONS_ADDRESS, 5);
    write_register(BURST_LENGTH_ADDRESS, 8);
    core_cycles(8);
    ready_mode = ALWAYS;
    wait_drain();
  endtask

  // Two batches with s_axis_tvalid high throughout and the settings written
  // inside the first. The second batch must take the new settings.
  task automatic write_between_streamed_batches();
    int unsigned low_before;
    $display("INFO case write_between_streamed_batches at %0.3f ns", $realtime);
    configure($urandom, 16, 32);
    ready_mode = ALWAYS;
    low_before = valid_low_edges;
    for (int beat = 0; beat < 60; beat++) begin
      push_generated(0, beat == 59, 0);
    end
    for (int beat = 0; beat < 30; beat++) begin
      push_generated(0, beat == 29, 0);
    end
    core_cycles(6);
    gen_seed  = $urandom;
    gen_count = 6;
    write_register(SEED_ADDRESS, gen_seed);
    write_register(PARTITIONS_ADDRESS, 6);
    write_register(BURST_LENGTH_ADDRESS, 12);
    if (!ingress_busy()) begin
      bench_error("stimulus: the first batch ended before the settings were written");
    end
    wait_ingress();
    if (valid_low_edges - low_before > 8) begin
      bench_error("stimulus: s_axis_tvalid fell between the two batches");
    end
    wait_drain();
  endtask

  // The partition count falls from 16 to 8 while the TLAST beat of the second
  // batch waits at S0 behind the held flush of the first. Partitions 8 to 15
  // of the second batch still get their TUSER beats, and the third batch
  // uses 8.
  task automatic count_write_behind_held_tlast();
    int first;
    bit closed [3][16];
    $display("INFO case count_write_behind_held_tlast at %0.3f ns", $realtime);
    configure($urandom, 16, 32);
    ready_mode = NEVER;
    first = next_batch;
    for (int beat = 0; beat < 5; beat++) begin
      push_generated(0, beat == 4, 0);
    end
    for (int beat = 0; beat < 4; beat++) begin
      push_generated(0, beat == 3, 0);
    end
    wait_ingress();
    core_cycles(6);
    expect_status(2);
    gen_count = 8;
    write_register(PARTITIONS_ADDRESS, 8);
    core_cycles(8);
    for (int beat = 0; beat < 4; beat++) begin
      push_generated(0, beat == 3, 0);
    end
    burst_log.delete();
    burst_logging = 1'b1;
    ready_mode    = ALWAYS;
    wait_drain();
    burst_logging = 1'b0;

    for (int batch = 0; batch < 3; batch++) begin
      for (int p = 0; p < 16; p++) begin
        closed[batch][p] = 1'b0;
      end
    end
    foreach (burst_log[index]) begin
      if (burst_log[index].user && burst_log[index].batch >= first && burst_log[index].batch < first + 3) begin
        closed[burst_log[index].batch - first][burst_log[index].partition] = 1'b1;
      end
    end
    for (int p = 0; p < 16; p++) begin
      if (!closed[1][p]) begin
        bench_error($sformatf("partition %0d sent no TUSER beat for the batch whose TLAST waited at S0", p));
      end
      if (closed[2][p] != (p < 8)) begin
        bench_error($sformatf("partition %0d %s a TUSER beat for the batch after the count write", p,
                              closed[2][p] ? "sent" : "did not send"));
      end
    end
  endtask

  // Burst length 64 with 40 committed rows on one partition and a TLAST beat
  // held at S3 by the window of another, with the egress stopped. The burst
  // length is then written to 8. On resume the partition must send one burst
  // of 40 rows with TUSER, and no 8-row burst before it.
  task automatic burst_write_behind_held_flush();
    int first;
    int partition;
    int other;
    int found;
    $display("INFO case burst_write_behind_held_flush at %0.3f ns", $realtime);
    configure($urandom, 16, 64);
    ready_mode = NEVER;
    partition = $urandom_range(15, 0);
    other     = (partition + $urandom_range(15, 1)) % 16;
    first     = next_batch;

    // Six egress credits let 24 rows of the other partition out of its window
    // of 128, so its 153rd row holds the TLAST beat at S3.
    for (int beat = 0; beat < 10; beat++) begin
      push_partition_beat(partition, 1'b0);
    end
    for (int beat = 0; beat < 38; beat++) begin
      push_partition_beat(other, 1'b0);
    end
    push_partition_beat(other, 1'b1);
    wait_ingress();
    core_cycles(20);
    expect_register(SEQUENCE_ADDRESS + 8'(4 * partition), 32'(sequence_high[partition] & 16'hFFFF));
    expect_register(SEQUENCE_ADDRESS + 8'(4 * other), 32'((sequence_high[other] - 4) & 16'hFFFF));

    // Next batch behind the held beat
    write_register(BURST_LENGTH_ADDRESS, 8);
    core_cycles(4);
    for (int beat = 0; beat < 4; beat++) begin
      push_partition_beat(beat % 2 ? other : partition, beat == 3);
    end
    core_cycles(20);
    burst_log.delete();
    burst_logging = 1'b1;
    ready_mode    = ALWAYS;
    wait_drain();
    burst_logging = 1'b0;

    found = 0;
    foreach (burst_log[index]) begin
      if (burst_log[index].partition == partition && found == 0) begin
        found = 1;
        if (burst_log[index].rows != 40 || burst_log[index].beats != 10 || !burst_log[index].user ||
            burst_log[index].batch != first) begin
          bench_error($sformatf("partition %0d resumed with a burst of %0d rows in %0d beats, TUSER %b, batch %0d; expected 40 rows with TUSER of batch %0d",
                                partition, burst_log[index].rows, burst_log[index].beats, burst_log[index].user,
                                burst_log[index].batch, first));
        end
      end
    end
    if (found == 0) begin
      bench_error($sformatf("partition %0d sent nothing after the egress resumed", partition));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: settings_change
  // --------------------------------------------------------------------------

  task automatic test_settings_change();
    logic [31:0] keys [4];
    start_run();
    nb_percent = 10;
    ready_mode = ALWAYS;

    // Directed cases at batch boundaries
    held_one_beat_batch();
    write_between_streamed_batches();
    count_write_behind_held_tlast();
    burst_write_behind_held_flush();

    configure($urandom, 16, 32);

    // Count 16 to 4 written inside a batch with idle gaps, which must not
    // reload its settings; four idle cycles before the next batch
    fork
      stream(220, 0, 20, 0);
      begin
        core_cycles(40);
        write_register(SEED_ADDRESS, $urandom);
        write_register(PARTITIONS_ADDRESS, 4);
        write_register(BURST_LENGTH_ADDRESS, 8);
      end
    join
    push_last(0);
    wait_ingress();
    core_cycles(4);

    // Next settings written inside the batch, one idle cycle after TLAST
    fork
      stream(160, 0, 0, 0);
      begin
        core_cycles(30);
        write_register(SEED_ADDRESS, $urandom);
        write_register(PARTITIONS_ADDRESS, 16);
        write_register(BURST_LENGTH_ADDRESS, 124);
      end
    join
    push_last(0);
    wait_ingress();
    core_cycles(1);

    // Count and burst length change, next batch straight after TLAST
    ready_mode    = RANDOM;
    ready_percent = 90;
    fork
      stream(120, 0, 0, 0);
      begin
        core_cycles(20);
        write_register(PARTITIONS_ADDRESS, 9);
        write_register(BURST_LENGTH_ADDRESS, 64);
      end
    join
    push_last(0);
    stream(60, 0, 0, 0);

    // Consecutive TLAST beats, with and without rows
    push_last(0);
    push_last(0, 4'b0000);
    push_last(0, 4'b0110);
    push_last(0, 4'b0000);
    push_last(0, 4'b1000);
    wait_drain();

    // Batch of null beats only
    configure($urandom, 2, 4);
    for (int beat = 0; beat < 5; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        keys[lane] = $urandom;
      end
      push_rows(keys, 4'b0000, 1'b0, beat % 2);
    end
    push_last(0, 4'b0000);
    wait_drain();

    // Settings written while idle
    configure($urandom, 13, 20);
    stream(200, 10, 10, 40);
    push_last(0);
    wait_ingress();
    core_cycles(2);
    write_register(PARTITIONS_ADDRESS, 3);
    stream(100, 0, 0, 0);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: one_bank
  // --------------------------------------------------------------------------

  task automatic first_beat_to_bank_zero();
    logic [31:0] keys [4];
    int          first;
    first = $urandom_range(15, 0);
    for (int lane = 0; lane < 4; lane++) begin
      keys[lane] = key_for((first + 4 * lane) % 16);
    end
    push_rows(keys, 4'hF, 1'b0, 0);
  endtask

  task automatic test_one_bank();
    start_run();
    nb_percent = 10;
    ready_mode = ALWAYS;

    // Four tag-0 rows to bank 0 right after reset
    first_beat_to_bank_zero();
    gen_mode = SAME_BANK;
    stream(500, 0, 0, 0);

    // Collisions under random ready and gaps
    ready_mode    = RANDOM;
    ready_percent = 80;
    stream(300, 10, 20, 100);

    // Again right after a core reset, offered from the first cycle
    gen_mode = UNIFORM;
    stream(50, 0, 0, 0);
    wait_ingress();
    for (int p = 0; p < 16; p++) begin
      gen_sequence[p] = 0;
    end
    fork
      pulse_core_reset(16);
      begin
        core_cycles(8);
        first_beat_to_bank_zero();
      end
    join
    gen_mode   = SAME_BANK;
    ready_mode = ALWAYS;
    stream(300, 0, 0, 0);

    // Shortest bursts
    push_last(0);
    wait_drain();
    configure(SEED_DEFAULT, 16, 4);
    stream(300, 0, 0, 60);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: registers
  // --------------------------------------------------------------------------

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit         completed;
    axil_write(address, data, strobe, 0, 0, 1'b0, response, completed);
    if (completed && response != expected) begin
      bench_error($sformatf("write of 0x%08h to 0x%02h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] seed;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          completed;
    bit          read_completed;
    start_run();
    nb_percent = 10;

    // Map after reset, every address
    for (int address = 0; address < 256; address += 4) begin
      read_register(8'(address), data);
    end
    for (int address = 1; address < 16; address += 5) begin
      read_register(8'(address), data);
    end

    // SEED byte strobes
    write_expect(SEED_ADDRESS, 32'hDEADBEEF, 4'hF, OKAY);
    expect_register(SEED_ADDRESS, 32'hDEADBEEF);
    seed = 32'hDEADBEEF;
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = $urandom;
      write_expect(SEED_ADDRESS, data, 4'(strobe), OKAY);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          seed[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      expect_register(SEED_ADDRESS, seed);
    end

    // PARTITIONS and BURST_LENGTH, taken and refused
    write_expect(PARTITIONS_ADDRESS, 0, 4'hF, SLVERR);
    write_expect(PARTITIONS_ADDRESS, 17, 4'hF, SLVERR);
    write_expect(PARTITIONS_ADDRESS, 255, 4'hF, SLVERR);
    write_expect(PARTITIONS_ADDRESS, 5, 4'b1110, SLVERR);
    expect_register(PARTITIONS_ADDRESS, 16);
    write_expect(PARTITIONS_ADDRESS, 1, 4'b0001, OKAY);
    expect_register(PARTITIONS_ADDRESS, 1);
    write_expect(PARTITIONS_ADDRESS, 32'h0000_0A09, 4'hF, OKAY);
    expect_register(PARTITIONS_ADDRESS, 9);
    write_expect(PARTITIONS_ADDRESS, 16, 4'hF, OKAY);
    write_expect(BURST_LENGTH_ADDRESS, 128, 4'hF, SLVERR);
    write_expect(BURST_LENGTH_ADDRESS, 0, 4'hF, SLVERR);
    write_expect(BURST_LENGTH_ADDRESS, 2, 4'hF, SLVERR);
    write_expect(BURST_LENGTH_ADDRESS, 125, 4'hF, SLVERR);
    write_expect(BURST_LENGTH_ADDRESS, 252, 4'hF, SLVERR);
    write_expect(BURST_LENGTH_ADDRESS, 8, 4'b0010, SLVERR);
    expect_register(BURST_LENGTH_ADDRESS, 32);
    write_expect(BURST_LENGTH_ADDRESS, 4, 4'hF, OKAY);
    expect_register(BURST_LENGTH_ADDRESS, 4);
    write_expect(BURST_LENGTH_ADDRESS, 32'h1234_5679, 4'hF, SLVERR);
    write_expect(BURST_LENGTH_ADDRESS, 32'hFFFF_FF7C, 4'b0001, OKAY);
    expect_register(BURST_LENGTH_ADDRESS, 124);

    // Read-only and unmapped addresses
    for (int address = 12; address < 256; address += 4) begin
      if (address <= 32 || address >= 64 || $urandom_range(3, 0) == 0) begin
        write_expect(8'(address), $urandom, 4'hF, SLVERR);
      end
    end
    write_expect(8'h01, 32'h0000_0007, 4'hF, SLVERR);
    write_expect(8'h06, 32'h0000_0007, 4'hF, SLVERR);
    expect_register(SEED_ADDRESS, seed);
    expect_register(PARTITIONS_ADDRESS, 16);
    expect_register(BURST_LENGTH_ADDRESS, 124);
    read_all_counters();
    expect_status(0);

    // Write and read at one edge, and read at the next edge
    for (int round = 0; round < 6; round++) begin
      logic [7:0] address;
      logic [31:0] value;
      address = (round % 3 == 0) ? SEED_ADDRESS : ((round % 3 == 1) ? PARTITIONS_ADDRESS : BURST_LENGTH_ADDRESS);
      value   = (round % 3 == 0) ? $urandom : ((round % 3 == 1) ? 32'($urandom_range(16, 1)) : 32'(random_burst_length()));
      if (round == 4) begin
        value = 0;
      end
      cfg_drive_point();
      fork
        axil_write(address, value, 4'hF, 0, 0, 1'b1, response, completed);
        begin
          if (round >= 3) begin
            cfg_drive_point();
            axil_read(address, 0, 1'b1, data, read_response, read_completed);
          end else begin
            axil_read(address, 0, 1'b1, data, read_response, read_completed);
          end
        end
      join
    end

    // AW and W apart, and held responses
    for (int lead = -3; lead <= 3; lead += 2) begin
      axil_write(SEED_ADDRESS, $urandom, 4'hF, lead, 0, 1'b0, response, completed);
    end
    fork
      axil_write(SEED_ADDRESS, $urandom, 4'hF, 0, 6, 1'b0, response, completed);
      begin
        cfg_drive_point();
        cfg_drive_point();
        write_register(PARTITIONS_ADDRESS, 12);
      end
    join
    fork
      axil_read(SEED_ADDRESS, 5, 1'b0, data, read_response, read_completed);
      begin
        cfg_drive_point();
        cfg_drive_point();
        read_register(PARTITIONS_ADDRESS, data);
      end
    join

    // STATUS states
    configure($urandom, 16, 32);
    expect_status(0);
    stream(3, 0, 0, 0);
    wait_ingress();
    core_cycles(10);
    expect_status(1);
    ready_mode = NEVER;
    stream(160, 0, 0, 0);
    push_last(0);
    wait_ingress();
    core_cycles(20);
    expect_status(2);
    read_all_counters();
    ready_mode = ALWAYS;
    wait_drain();
    core_cycles(20);
    expect_status(0);

    // Counters while they count
    ready_mode    = RANDOM;
    ready_percent = 70;
    fork
      stream(900, 10, 20, 60);
      begin
        repeat (8) begin
          read_all_counters();
          expect_status(-1);
        end
      end
    join
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: pass_through
  // --------------------------------------------------------------------------

  task automatic test_pass_through();
    start_run();
    nb_percent = 0;

    // Single words between idle gaps
    for (int gap = 1; gap <= 8; gap++) begin
      repeat (2) begin
        nb_script.push_back(1'b1);
        repeat (gap) nb_script.push_back(1'b0);
      end
    end

    // Streams and alternation
    repeat (32) nb_script.push_back(1'b1);
    repeat (3) nb_script.push_back(1'b0);
    repeat (64) nb_script.push_back(1'b1);
    repeat (50) begin
      nb_script.push_back(1'b1);
      nb_script.push_back(1'b0);
    end
    wait (nb_script.size() == 0);

    // Random occupancy, with light core traffic
    nb_percent = 50;
    stream(400, 20, 40, 50);
    nb_percent = 95;
    repeat (400) @(posedge clk_nb);
    nb_percent = 0;
    repeat (8) @(posedge clk_nb);
    if (nb_words_out != nb_words_in) begin
      bench_error($sformatf("%0d words into the pass-through, %0d out", nb_words_in, nb_words_out));
    end
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_core
  // --------------------------------------------------------------------------

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    start_run();
    configure($urandom, 12, 16);
    nb_percent    = 60;
    ready_mode    = RANDOM;
    ready_percent = 85;

    // Mid-traffic; register reads during the reset
    fork
      stream(500, 0, 0, 60);
      begin
        core_cycles(250);
        fork
          pulse_core_reset(16);
          begin
            core_cycles(4);
            expect_status(-1);
            read_register(ROWS_IN_ADDRESS, data);
            expect_register(PARTITIONS_ADDRESS, 12);
            write_register(BURST_LENGTH_ADDRESS, 16);
          end
        join
      end
    join
    finish_run();

    // During a flush with the egress stopped
    ready_mode = NEVER;
    stream(100, 0, 0, 0);
    push_last(0);
    wait_ingress();
    core_cycles(20);
    expect_status(2);
    pulse_core_reset(16);
    ready_mode = ALWAYS;
    core_cycles(10);
    expect_status(0);
    read_all_counters();
    stream(200, 0, 0, 0);
    finish_run();

    // Settings written inside an open batch reach the batch after the reset
    fork
      stream(200, 0, 0, 0);
      begin
        core_cycles(40);
        gen_seed  = $urandom;
        gen_count = 6;
        write_register(SEED_ADDRESS, gen_seed);
        write_register(PARTITIONS_ADDRESS, 6);
        write_register(BURST_LENGTH_ADDRESS, 24);
        core_cycles(20);
        pulse_core_reset(16);
      end
    join
    stream(200, 0, 0, 40);
    finish_run();

    // Core reset at each cycle of a counter read
    for (int offset = 0; offset < 6; offset++) begin
      fork
        stream(150, 0, 0, 0);
        begin
          core_cycles(60);
          fork
            axil_read(ROWS_IN_ADDRESS + 8'(4 * (offset % 5)), offset, 1'b0, data, response, completed);
            begin
              @(posedge clk_cfg);
              repeat (offset) @(posedge clk_core);
              pulse_core_reset(16);
            end
          join
        end
      join
    end
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_cfg
  // --------------------------------------------------------------------------

  task automatic cfg_reset_with_first_access();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    pulse_cfg_reset(16);
    fork
      axil_read(PARTITIONS_ADDRESS, 0, 1'b1, data, response, completed);
      axil_write(BURST_LENGTH_ADDRESS, 32'd28, 4'hF, 0, 0, 1'b1, response, completed);
    join
    expect_register(SEED_ADDRESS, SEED_DEFAULT);
    expect_register(PARTITIONS_ADDRESS, PARTITIONS_DEFAULT);
  endtask

  // AW and W stay valid, to a read-only address, from before the pin falls
  // until after it rises. The slave takes such writes on every other edge,
  // so the offset sets which phase of its ready meets the reset.
  task automatic cfg_reset_under_held_write(input int offset);
    cfg_drive_point();
    s_axil_awaddr  <= STATUS_ADDRESS;
    s_axil_wdata   <= $urandom;
    s_axil_wstrb   <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    repeat (offset) cfg_drive_point();
    pulse_cfg_reset(16);
    repeat (8) cfg_drive_point();
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    repeat (4) cfg_drive_point();
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    start_run();
    configure($urandom, 10, 20);
    nb_percent = 40;
    ready_mode = ALWAYS;

    // Open batch keeps its settings across the register reset
    fork
      stream(400, 0, 0, 0);
      begin
        core_cycles(100);
        cfg_reset_with_first_access();
        gen_seed  = SEED_DEFAULT;
        gen_count = 16;
        read_all_counters();
      end
    join
    push_last(0);
    wait_ingress();
    core_cycles(6);
    stream(200, 0, 0, 50);

    // Reset at each cycle of a write and of a read, with no batch open
    push_last(0);
    wait_drain();
    for (int offset = 0; offset < 5; offset++) begin
      fork
        axil_write(SEED_ADDRESS, $urandom, 4'hF, offset % 2 ? 2 : 0, 6, 1'b0, response, completed);
        begin
          cfg_drive_point();
          repeat (offset) cfg_drive_point();
          cfg_reset_with_first_access();
        end
      join
      core_cycles(6);
    end
    for (int offset = 0; offset < 4; offset++) begin
      fork
        axil_read(ROWS_IN_ADDRESS, 5, 1'b0, data, response, completed);
        begin
          cfg_drive_point();
          repeat (offset) cfg_drive_point();
          cfg_reset_with_first_access();
        end
      join
    end

    // Write requests held through the reset
    for (int offset = 0; offset < 4; offset++) begin
      cfg_reset_under_held_write(offset);
    end

    // Traffic on defaults; counters kept through the register resets
    gen_seed  = SEED_DEFAULT;
    gen_count = 16;
    stream(300, 10, 10, 60);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_nb
  // --------------------------------------------------------------------------

  task automatic test_reset_nb();
    logic [31:0] data;
    start_run();
    configure($urandom, 16, 32);
    ready_mode = ALWAYS;
    fork
      stream(1200, 10, 10, 100);
      begin
        for (int round = 0; round < 8; round++) begin
          nb_percent = (round % 2) ? 100 : 60;
          repeat ($urandom_range(40, 10)) @(posedge clk_nb);

          // Isolated word then reset a few cycles later
          if (round >= 4) begin
            nb_percent = 0;
            repeat (4) @(posedge clk_nb);
            nb_script.push_back(1'b1);
            repeat (round - 4) nb_script.push_back(1'b0);
            wait (nb_script.size() == 0);
          end
          pulse_nb_reset(16);
          nb_percent = 70;
          read_register(ROWS_IN_ADDRESS, data);
        end
      end
    join
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_all
  // --------------------------------------------------------------------------

  task automatic test_reset_all();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    start_run();
    for (int round = 0; round < 4; round++) begin
      // Random state first
      configure($urandom, $urandom_range(16, 2), random_burst_length());
      nb_percent    = 70;
      ready_mode    = RANDOM;
      ready_percent = 75;
      fork
        stream(300, 10, 10, 80);
        begin
          core_cycles(200);
          write_register(SEED_ADDRESS, $urandom);
        end
      join

      // All three pins together, in either clk_cfg phase
      do begin
        @(negedge clk_core);
      end while (clk_cfg != (round % 2 == 0));
      clear_of_nb();
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_nb_n   = 1'b0;
      if (round < 2) begin
        repeat (32) @(negedge clk_core);
        clear_of_nb();
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        rst_nb_n   = 1'b1;
      end else begin
        fork
          begin
            repeat (16) @(negedge clk_core);
            rst_core_n = 1'b1;
          end
          begin
            repeat (32) @(negedge clk_core);
            rst_cfg_n = 1'b1;
          end
          begin
            #(16.0);
            clear_of_nb();
            rst_nb_n = 1'b1;
          end
        join
      end
      nb_force = 5;
      stimulus.delete();
      gen_seed  = SEED_DEFAULT;
      gen_count = 16;
      push_generated(0, 1'b0, 0);
      axil_read(PARTITIONS_ADDRESS, 0, 1'b1, data, response, completed);

      // Defaults and zero counters, then clean traffic
      expect_register(SEED_ADDRESS, SEED_DEFAULT);
      expect_register(BURST_LENGTH_ADDRESS, BURST_LENGTH_DEFAULT);
      stream(150, 0, 0, 0);
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_resets = $test$plusargs("trace_resets");
    case (test_name)
      "workload":        test_workload();
      "backpressure":    test_backpressure();
      "hot_partition":   test_hot_partition();
      "batch_ends":      test_batch_ends();
      "settings_change": test_settings_change();
      "one_bank":        test_one_bank();
      "registers":       test_registers();
      "pass_through":    test_pass_through();
      "reset_core":      test_reset_core();
      "reset_cfg":       test_reset_cfg();
      "reset_nb":        test_reset_nb();
      "reset_all":       test_reset_all();
      default:           bench_error($sformatf("unknown test %s", test_name));
    endcase

    $display("INFO test=%s clk_core cycles %0d, rows in %0d, pass-through words %0d", test_name, core_edge,
             next_row_id - 1, nb_words_in);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
