// Top-level testbench of ivf_slice
module ivf_slice_tb;
  import ivf_tb_pkg::*;

  parameter int LANES = 4;
  localparam int MAX_QUERIES = 32;
  localparam int MAX_TABLES = 8;
  localparam int MAX_RESULTS = MAX_QUERIES * 16;
  localparam int CREDITS = 3;
  localparam int RESET_GRACE = 5;
  localparam int CFG_LIMIT = 4000;
  localparam int SHAPE_NORMAL = 0;
  localparam int SHAPE_SHORT = 1;
  localparam int SHAPE_LONG = 2;
  localparam logic [7:0] NO_QUERY = 8'hFF;
  localparam int RANKING_CYCLES = 1536;  // specification, Ranking overlap

  // run settings
  string test = "";
  real period_ns = 1.0;
  real cfg_half_ns = 2.0;
  real cfg_phase_ns = 0.37;
  longint cycle_limit = 200000;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // west port
  logic fab_in_valid = 1'b0;
  logic fab_in_ready;
  logic [511:0] fab_in_data = '0;
  logic [1:0] fab_in_kind = '0;
  logic fab_in_last = 1'b0;
  logic fab_req_valid;
  logic fab_req_ready = 1'b0;
  logic [63:0] fab_req_data;
  logic fab_qry_credit;

  // east port
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_last;

  // register port
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;

  // test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ivf_slice dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_data(fab_in_data),
    .fab_in_kind(fab_in_kind),
    .fab_in_last(fab_in_last),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_data(fab_req_data),
    .fab_qry_credit(fab_qry_credit),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data

  logic [767:0] centroid_mem [256];
  logic [63:0] directory_mem [256];
  logic [767:0] centroid_sets [MAX_TABLES][256];
  logic [63:0] directory_sets [MAX_TABLES][256];
  int table_count = 0;
  int current_table = 0;
  logic [799:0] query_mem [MAX_QUERIES];
  logic [79:0] meta_mem [MAX_QUERIES + 1];
  logic [67:0] expected_mem [MAX_RESULTS];
  int query_count = 0;
  int query_beats [MAX_QUERIES];
  int query_vectors [MAX_QUERIES];
  int query_results [MAX_QUERIES];
  int query_offset [MAX_QUERIES];
  int query_nprobe [MAX_QUERIES];
  int query_first_cluster [MAX_QUERIES];
  int query_table [MAX_QUERIES];
  logic [15:0] query_tag [MAX_QUERIES];

  // Verdict

  longint cycle = 0;
  longint last_activity = 0;
  longint last_request_edge = -1;
  longint last_beat_edge = -1;
  longint last_result_edge = -1;
  bit failed = 1'b0;

  task automatic fail(string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("[%0d] ERROR: %s", cycle, reason);
    $display("[%0d] state: last request at %0d, last list beat at %0d, last result at %0d", cycle,
             last_request_edge, last_beat_edge, last_result_edge);
    $display("[%0d] state: %0d list reads outstanding, %0d credits, %0d queries waiting for results", cycle,
             responses.size() + int'(response_active), credits, result_order.size());
    $display("BENCH FAIL: %s (%s, cycle %0d)", reason, test, cycle);
    $finish;
  endtask

  task automatic note(string text);
    $display("[%0d] %s: %s", cycle, test, text);
  endtask

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    sample_delay_ns = period_ns * 0.3;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The register clock's phase to the core clock differs from run to run.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) begin
      cfg_phase_ns = 0.37 + 0.41 * real'(name.len() % 9);
    end
    #(cfg_phase_ns);
    forever begin
      #(cfg_half_ns);
      clk_cfg = ~clk_cfg;
    end
  end

  // Fabric and east port model state

  int fabric_latency = 100;
  int fabric_latency_least = -1;
  int request_ready_pct = 100;
  int list_pause_pct = 0;
  int query_gap_pct = 0;
  int result_ready_pct = 100;
  bit result_hold = 1'b0;
  bit request_hold = 1'b0;
  int next_shape = SHAPE_NORMAL;
  bit identify = 1'b0;

  typedef struct packed {
    logic [31:0] address;
    logic [31:0] beats;
    logic [63:0] due;
    logic [1:0] shape;
    logic [15:0] reset_count;
  } response_t;

  response_t responses [$];
  response_t current_response;
  bit response_active = 1'b0;
  int response_sent = 0;
  int response_total = 0;

  typedef struct packed {
    logic [511:0] data0;
    logic [511:0] data1;
    logic [1:0] kind;
    logic last0;
    logic last1;
    logic two;
    logic credit;
    logic probe;
    logic expect_results;
    logic [7:0] query;
  } item_t;

  item_t items [$];
  item_t current_item;
  bit item_active = 1'b0;
  int item_beat = 0;

  bit presenting = 1'b0;
  bit presenting_list = 1'b0;

  int credits = CREDITS;
  int credit_pulses = 0;

  // core resets so far, the due times of the reads that the last one cancelled, and the first request after it
  int core_resets = 0;
  longint cancelled_due [$];
  longint first_request_after_reset = -1;

  // Credits return in query order, so each pulse names the oldest query holding a slot. back_to_back counts the
  // empty queries whose credit follows the previous query's in the next cycle.
  int slot_queries [$];
  longint last_credit_edge = -1;
  int last_credit_query = -1;
  int back_to_back = 0;

  int reset_low_cycles = 0;
  int since_release = 1000;
  longint first_ready_edge = -1;
  longint release_edge = -1;

  // per-query records
  bit query_taken [MAX_QUERIES];
  bit query_done [MAX_QUERIES];
  longint taken_edge [MAX_QUERIES];
  longint first_beat_edge [MAX_QUERIES];
  longint final_beat_edge [MAX_QUERIES];
  longint first_offer_edge [MAX_QUERIES];

  int result_order [$];
  int result_beat = 0;
  int beat_queries [$];
  int beats_left = 0;
  longint requested_beats = 0;
  longint beat_budget = 0;
  longint list_beats_taken = 0;
  longint vector_count = 0;
  int latency_seen_min = 1 << 30;
  int latency_seen_max = 0;
  longint request_edge [$];

  // LENGTH fault
  longint fault_edge = -1;

  // handshake holds
  bit result_stalled = 1'b0;
  logic [64:0] result_held = '0;
  bit request_stalled = 1'b0;
  logic [63:0] request_held = '0;

  // lane and bank of each 128-bit list word, while the macros are identified
  int word_owner [logic [127:0]];

  // Fabric and east port model

  task automatic present(logic [511:0] data, logic [1:0] kind, logic last, bit is_list);
    fab_in_valid = 1'b1;
    fab_in_data = data;
    fab_in_kind = kind;
    fab_in_last = last;
    presenting = 1'b1;
    presenting_list = is_list;
  endtask

  task automatic query_complete(int query);
    if (query == int'(NO_QUERY)) begin
      return;
    end
    query_taken[query] = 1'b1;
    taken_edge[query] = cycle;
    if (current_item.credit) begin
      slot_queries.push_back(query);
    end
    if (current_item.expect_results) begin
      result_order.push_back(query);
    end
    if (current_item.probe) begin
      beat_budget += query_beats[query];
      if (query_beats[query] > 0) begin
        beat_queries.push_back(query);
      end
    end
  endtask

  task automatic list_beat_accounting();
    int query;
    list_beats_taken++;
    if (beat_queries.size() == 0) begin
      return;
    end
    query = beat_queries[0];
    if (beats_left == 0) begin
      beats_left = query_beats[query];
      first_beat_edge[query] = cycle;
    end
    beats_left--;
    if (beats_left == 0) begin
      final_beat_edge[query] = cycle;
      void'(beat_queries.pop_front());
    end
  endtask

  task automatic beat_transferred(bit in_reset);
    last_activity = cycle;
    if (presenting_list) begin
      if (response_sent == 0) begin
        int latency;
        latency = int'(cycle - request_edge.pop_front());
        if (latency < latency_seen_min) latency_seen_min = latency;
        if (latency > latency_seen_max) latency_seen_max = latency;
      end
      response_sent++;
      last_beat_edge = cycle;
      if (!in_reset) begin
        if (current_response.shape == SHAPE_NORMAL) begin
          list_beat_accounting();
        end else if ((current_response.shape == SHAPE_SHORT && response_sent == response_total)
                     || (current_response.shape == SHAPE_LONG && response_sent == response_total - 1)) begin
          fault_edge = cycle;
          note($sformatf("%s response of %0d beats ends, LENGTH fault expected",
                         current_response.shape == SHAPE_SHORT ? "short" : "long", current_response.beats));
        end
      end
      if (response_sent == response_total) begin
        response_active = 1'b0;
      end
    end else begin
      item_beat++;
      if (current_item.kind == KIND_QUERY && current_item.two && item_beat == 2) begin
        query_complete(int'(current_item.query));
      end
    end
    presenting = 1'b0;
  endtask

  task automatic choose_beat();
    if (presenting) begin
      return;
    end

    // second beat of a query or centroid row
    if (item_active && current_item.two && item_beat == 1) begin
      if ($urandom_range(99) < query_gap_pct) begin
        fab_in_valid = 1'b0;
        return;
      end
      present(current_item.data1, current_item.kind, current_item.last1, 1'b0);
      return;
    end
    item_active = 1'b0;

    // queries and table rows ahead of list data
    if (items.size() > 0 && (!items[0].credit || credits > 0)) begin
      current_item = items.pop_front();
      item_active = 1'b1;
      item_beat = 0;
      if (current_item.credit) begin
        credits--;
      end
      present(current_item.data0, current_item.kind, current_item.last0, 1'b0);
      return;
    end

    // list data
    if (!response_active && responses.size() > 0 && longint'(responses[0].due) <= cycle) begin
      current_response = responses.pop_front();
      response_active = 1'b1;
      response_sent = 0;
      response_total = int'(current_response.beats);
      if (current_response.shape == SHAPE_SHORT) response_total--;
      if (current_response.shape == SHAPE_LONG) response_total++;
    end
    if (response_active && $urandom_range(99) >= list_pause_pct) begin
      present(fabric_list_beat(current_response.address + 32'(response_sent)), KIND_LIST,
              response_sent == response_total - 1, 1'b1);
      return;
    end
    fab_in_valid = 1'b0;
  endtask

  task automatic accept_request();
    response_t response;
    int beats;
    int vectors;
    last_activity = cycle;
    last_request_edge = cycle;
    beats = int'(fab_req_data[39:32]);
    if (fab_req_data[63:40] != 0) begin
      fail($sformatf("request 0x%016h has bits 63:40 set", fab_req_data));
    end
    if (beats < 1 || beats > 24) begin
      fail($sformatf("request 0x%016h asks for %0d beats, outside 1 to 24", fab_req_data, beats));
    end
    if (fault_edge >= 0 && cycle > fault_edge + RESET_GRACE) begin
      fail($sformatf("request 0x%016h issued after the LENGTH fault of cycle %0d", fab_req_data, fault_edge));
    end
    requested_beats += beats;
    if (fault_edge < 0 && requested_beats > beat_budget) begin
      fail($sformatf("request 0x%016h goes beyond the %0d list beats that the queries probe",
                     fab_req_data, beat_budget));
    end

    // number the vectors and record their words
    vectors = beats * 64 / 96;
    for (int j = 0; j < vectors; j++) begin
      if (identify) begin
        for (int w = 0; w < 6; w++) begin
          word_owner[vector_word(fab_req_data[31:0], j, w)] = int'(vector_count % LANES) * 2 + (w % 2);
        end
      end
      vector_count++;
    end

    response.address = fab_req_data[31:0];
    response.beats = 32'(beats);
    response.due = 64'(cycle + longint'(fabric_latency));
    if (fabric_latency_least >= 0) begin
      response.due = 64'(cycle + longint'($urandom_range(fabric_latency, fabric_latency_least)));
    end
    response.shape = SHAPE_NORMAL;
    response.reset_count = 16'(core_resets);
    if (first_request_after_reset < 0 && core_resets > 0) begin
      first_request_after_reset = cycle;
    end
    if (next_shape != SHAPE_NORMAL && beats >= 2) begin
      response.shape = 2'(next_shape);
      next_shape = SHAPE_NORMAL;
    end
    responses.push_back(response);
    request_edge.push_back(cycle);
  endtask

  task automatic credit_returned();
    int query;
    if (slot_queries.size() == 0) begin
      fail("fab_qry_credit pulsed with no query holding a slot");
      return;
    end
    query = slot_queries.pop_front();
    if (cycle == last_credit_edge + 1 && query_vectors[query] == 0 && query_vectors[last_credit_query] > 0) begin
      back_to_back++;
      note($sformatf("credits of query %0d and empty query %0d in consecutive cycles", last_credit_query, query));
    end
    last_credit_edge = cycle;
    last_credit_query = query;
  endtask

  task automatic check_result();
    int query;
    int index;
    logic [67:0] expected;
    if (!res_valid) begin
      if (result_stalled) begin
        fail("res_valid fell while res_ready was low");
      end
      return;
    end
    last_activity = cycle;
    last_result_edge = cycle;
    if (fault_edge >= 0 && cycle > fault_edge + RESET_GRACE) begin
      fail($sformatf("result 0x%016h offered after the LENGTH fault of cycle %0d", res_data, fault_edge));
    end
    if (result_stalled && result_held != {res_last, res_data}) begin
      fail($sformatf("result beat changed from 0x%017h to 0x%017h while res_ready was low",
                     result_held, {res_last, res_data}));
    end
    if (result_order.size() == 0) begin
      fail($sformatf("result beat 0x%016h last %0d with no query waiting for results", res_data, res_last));
    end
    query = result_order[0];
    if (result_beat == 0 && first_offer_edge[query] < 0) begin
      first_offer_edge[query] = cycle;
    end
    result_stalled = !res_ready;
    result_held = {res_last, res_data};
    if (!res_ready) begin
      return;
    end

    // compare with the model
    index = query_offset[query] + result_beat;
    expected = expected_mem[index];
    if (result_beat >= query_results[query] || expected[64:0] != {res_last, res_data}) begin
      fail({$sformatf("query %0d (tag %04h) result %0d: expected distance %0d id %06h tag %04h last %0d, ",
                      query, query_tag[query], result_beat, expected[23:0], expected[47:24], expected[63:48],
                      expected[64]),
            $sformatf("seen distance %0d id %06h tag %04h last %0d", res_data[23:0], res_data[47:24],
                      res_data[63:48], res_last)});
    end
    result_beat++;
    if (res_last) begin
      query_done[query] = 1'b1;
      void'(result_order.pop_front());
      result_beat = 0;
      note($sformatf("query %0d (tag %04h): %0d results match", query, query_tag[query], query_results[query]));
    end
  endtask

  task automatic check_request_hold();
    if (request_stalled && (!fab_req_valid || fab_req_data != request_held)) begin
      fail($sformatf("fab_req changed from 0x%016h while fab_req_ready was low", request_held));
    end
    request_stalled = fab_req_valid && !fab_req_ready;
    request_held = fab_req_data;
  endtask

  task automatic core_reset_edge();
    reset_low_cycles++;
    since_release = 0;
    if (reset_low_cycles == 1) begin
      core_resets++;
      cancelled_due.delete();
      first_request_after_reset = -1;
      foreach (responses[r]) begin
        cancelled_due.push_back(longint'(responses[r].due));
      end
    end
    if (reset_low_cycles > RESET_GRACE) begin
      if (fab_in_ready) fail("fab_in_ready high during core reset");
      if (res_valid) fail("res_valid high during core reset");
      if (fab_req_valid) fail("fab_req_valid high during core reset");
      if (fab_qry_credit) fail("fab_qry_credit high during core reset");
    end

    // cancel list reads and pending results
    responses.delete();
    request_edge.delete();
    response_active = 1'b0;
    if (presenting && presenting_list) begin
      presenting = 1'b0;
      fab_in_valid = 1'b0;
    end
    if (item_active && item_beat > 0) begin
      item_active = 1'b0;
      presenting = 1'b0;
      fab_in_valid = 1'b0;
    end
    result_order.delete();
    result_beat = 0;
    beat_queries.delete();
    beats_left = 0;
    requested_beats = 0;
    beat_budget = 0;
    vector_count = 0;
    result_stalled = 1'b0;
    request_stalled = 1'b0;
    slot_queries.delete();
    last_credit_edge = -1;
    fault_edge = -1;
    first_ready_edge = -1;
    credits = CREDITS - ((item_active && current_item.credit) ? 1 : 0);
  endtask

  // The model runs shortly after the falling edge, so that it reads the registered outputs for the coming rising
  // edge and its own inputs are stable at that edge. Every event is numbered by that rising edge.
  task automatic engine_step();
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
    end
    if (cycle - last_activity > 30000) begin
      fail("watchdog: no transfer on any port for 30000 cycles");
    end

    // inputs for the coming edge
    choose_beat();
    fab_req_ready = !request_hold && $urandom_range(99) < request_ready_pct;
    res_ready = !result_hold && $urandom_range(99) < result_ready_pct;

    if (!rst_core_n) begin
      core_reset_edge();
      if (fab_in_valid && fab_in_ready) begin
        beat_transferred(1'b1);
      end
      return;
    end

    // transfers at the coming edge
    reset_low_cycles = 0;
    since_release++;
    if (since_release == 1) begin
      release_edge = cycle;
    end
    if (first_ready_edge < 0 && fab_in_ready) begin
      first_ready_edge = cycle;
    end
    if (first_ready_edge < 0 && since_release > RESET_GRACE + 3) begin
      fail("fab_in_ready still low 8 cycles after the core reset ended");
    end
    if (presenting && presenting_list && int'(current_response.reset_count) != core_resets) begin
      fail($sformatf("list beat of a request made before core reset %0d offered after it", core_resets));
    end
    if (fab_in_valid && fab_in_kind == KIND_LIST && !fab_in_ready && since_release > RESET_GRACE) begin
      fail("fab_in_ready low while a list beat is offered");
    end
    check_request_hold();
    if (fab_req_valid && fab_req_ready) begin
      accept_request();
    end
    if (fab_qry_credit) begin
      if (fault_edge >= 0 && cycle > fault_edge + RESET_GRACE) begin
        fail($sformatf("fab_qry_credit pulsed after the LENGTH fault of cycle %0d", fault_edge));
      end
      credits++;
      credit_pulses++;
      if (credits > CREDITS) begin
        fail("fab_qry_credit pulsed with all three query credits already at the fabric");
      end
      credit_returned();
    end
    check_result();
    if (fab_in_valid && fab_in_ready) begin
      beat_transferred(1'b0);
    end
  endtask

  always begin
    @(negedge clk_core);
    #(period_ns * 0.1);
    engine_step();
  end

  // Register port

  logic cfg_ack_before = 1'b0;
  int cfg_reset_cycles = 0;
  longint cfg_last_ack_cycle = -1;

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_cycles++;
      if (cfg_reset_cycles > RESET_GRACE && cfg_ack) begin
        fail("cfg_ack high during the clk_cfg reset");
      end
    end else begin
      cfg_reset_cycles = 0;
      if (cfg_ack && !cfg_ack_before && !cfg_req) begin
        fail("cfg_ack rose with no request");
      end
      if (!cfg_ack && cfg_ack_before && cfg_req) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_ack && !cfg_ack_before) begin
        cfg_last_ack_cycle = cycle;
      end
    end
    cfg_ack_before = cfg_ack;
  end

  // The register master drives and samples just after the falling edge of clk_cfg.
  task automatic cfg_cycle();
    @(negedge clk_cfg);
    #(0.2);
  endtask

  task automatic cfg_wait_ack(logic level, string what);
    int waited;
    waited = 0;
    while (cfg_ack !== level) begin
      cfg_cycle();
      waited++;
      if (waited > CFG_LIMIT) fail(what);
    end
  endtask

  task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    cfg_cycle();
    cfg_wait_ack(1'b0, "cfg_ack stayed high before a new request");
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_cycle();
    cfg_wait_ack(1'b1, $sformatf("no cfg_ack for the access to register 0x%02h", address));
    last_activity = cycle;
    value = cfg_rdata;
    cfg_req = 1'b0;
    cfg_cycle();
    cfg_wait_ack(1'b0, "cfg_ack did not fall after the request fell");
  endtask

  task automatic cfg_write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read_register(logic [7:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] seen;
    cfg_read_register(address, seen);
    if ((seen & mask) != (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, seen, value, mask));
    end
  endtask

  task automatic clear_errors(logic [31:0] expected, string what);
    expect_register(REG_ERROR, 32'h3F, expected, what);
    if (expected != 0) begin
      cfg_write_register(REG_ERROR, expected);
      expect_register(REG_ERROR, 32'h3F, 32'h0, {what, ", after the clear"});
    end
  endtask

  // Scenario helpers

  int current_nprobe = 8;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic item_t query_item(int query, bit credit, bit probe, bit expect_results);
    item_t item;
    item.data0 = query_mem[query][511:0];
    item.data1 = {240'h0, query_mem[query][783:768], query_mem[query][767:512]};
    item.kind = KIND_QUERY;
    item.last0 = 1'b0;
    item.last1 = 1'b1;
    item.two = 1'b1;
    item.credit = credit;
    item.probe = probe;
    item.expect_results = expect_results;
    item.query = 8'(query);
    return item;
  endfunction

  function automatic item_t row_item(logic [1:0] kind, logic [511:0] data0, logic [511:0] data1, bit two);
    item_t item;
    item.data0 = data0;
    item.data1 = data1;
    item.kind = kind;
    item.last0 = !two;
    item.last1 = 1'b1;
    item.two = two;
    item.credit = 1'b0;
    item.probe = 1'b0;
    item.expect_results = 1'b0;
    item.query = NO_QUERY;
    return item;
  endfunction

  function automatic item_t centroid_row(int cluster, logic [767:0] centroid);
    return row_item(KIND_CENTROID, centroid[511:0], {248'h0, 8'(cluster), centroid[767:512]}, 1'b1);
  endfunction

  function automatic item_t directory_row(int cluster, logic [63:0] entry);
    return row_item(KIND_DIRECTORY, {440'h0, 8'(cluster), entry}, '0, 1'b0);
  endfunction

  task automatic wait_items_sent(int limit);
    longint start;
    start = cycle;
    while (items.size() > 0 || item_active) begin
      @(posedge clk_core);
      if (cycle - start > limit) fail($sformatf("%0d beats still waiting for the west port", items.size()));
    end
  endtask

  task automatic load_tables();
    for (int k = 0; k < 256; k++) begin
      items.push_back(centroid_row(k, centroid_mem[k]));
    end
    for (int k = 0; k < 256; k++) begin
      items.push_back(directory_row(k, directory_mem[k]));
    end
    wait_items_sent(20000);
    note("centroid and directory tables loaded");
  endtask

  // Switch tables while stopped and idle, as the table load requires
  task automatic use_table(int number);
    wait_results(20 * 4000);
    cfg_write_register(REG_CTRL, 32'h0);
    wait_idle();
    for (int k = 0; k < 256; k++) begin
      centroid_mem[k] = centroid_sets[number][k];
      directory_mem[k] = directory_sets[number][k];
    end
    load_tables();
    current_table = number;
    note($sformatf("table %0d in use", number));
    run_engine();
  endtask

  task automatic send_query(int query);
    if (query_table[query] != current_table) begin
      use_table(query_table[query]);
    end
    if (query_nprobe[query] != current_nprobe) begin
      wait_results(20 * 4000);
      cfg_write_register(REG_NPROBE, 32'(query_nprobe[query]));
      current_nprobe = query_nprobe[query];
      note($sformatf("NPROBE = %0d", current_nprobe));
    end
    items.push_back(query_item(query, 1'b1, 1'b1, 1'b1));
  endtask

  task automatic wait_taken(int query, int limit);
    longint start;
    start = cycle;
    while (!query_taken[query]) begin
      @(posedge clk_core);
      if (cycle - start > limit) fail($sformatf("query %0d was not taken within %0d cycles", query, limit));
    end
  endtask

  task automatic wait_done(int query, int limit);
    longint start;
    start = cycle;
    while (!query_done[query]) begin
      @(posedge clk_core);
      if (cycle - start > limit) fail($sformatf("no complete results of query %0d within %0d cycles", query, limit));
    end
  endtask

  task automatic wait_results(int limit);
    longint start;
    start = cycle;
    while (items.size() > 0 || item_active || result_order.size() > 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("results still missing after %0d cycles (%0d queries waiting, %0d items unsent)",
                       limit, result_order.size(), items.size()));
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    wait_results(100000);
    polls = 0;
    do begin
      cfg_read_register(REG_STATUS, status);
      polls++;
      if (polls > 50) fail($sformatf("STATUS stays 0x%08h, IDLE never rises", status));
    end while (!status[0]);
  endtask

  task automatic reset_core(int cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    wait_cycles(cycles);
    #(period_ns * 0.2);
    rst_core_n = 1'b1;
    current_nprobe = 8;
  endtask

  task automatic start(int latency);
    fabric_latency = latency;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;
    #(period_ns * 1.1);
    rst_core_n = 1'b1;
    wait_cycles(10);
    note("out of reset");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS after reset");
    load_tables();
  endtask

  task automatic run_engine();
    cfg_write_register(REG_CTRL, 32'h1);
    note("RUN = 1");
  endtask

  task automatic final_checks();
    // Count the credits before polling IDLE, because a lost credit keeps IDLE low as well.
    wait_results(100000);
    wait_cycles(20);
    if (credits != CREDITS) begin
      fail($sformatf("the fabric holds %0d query credits at the end, expected %0d", credits, CREDITS));
    end
    wait_idle();
    wait_cycles(20);
    if (requested_beats != beat_budget) begin
      fail($sformatf("%0d list beats requested against %0d that the queries probe", requested_beats, beat_budget));
    end
    if (responses.size() != 0 || response_active) begin
      fail("list reads still outstanding at the end");
    end
    expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS at the end");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR at the end");
    note($sformatf("fabric latency seen %0d to %0d cycles, %0d list beats, %0d credit pulses",
                   latency_seen_min, latency_seen_max, list_beats_taken, credit_pulses));
  endtask

  function automatic int largest_result_latency(int first, int last);
    int largest;
    largest = -1;
    for (int q = first; q <= last; q++) begin
      if (query_beats[q] > 0 && query_done[q]) begin
        if (int'(first_offer_edge[q] - final_beat_edge[q]) > largest) begin
          largest = int'(first_offer_edge[q] - final_beat_edge[q]);
        end
      end
    end
    return largest;
  endfunction

  task automatic report_result_latency(int first, int last);
    for (int q = first; q <= last; q++) begin
      if (query_beats[q] > 0) begin
        note($sformatf("query %0d: first result %0d cycles after its final list beat", q,
                       first_offer_edge[q] - final_beat_edge[q]));
      end
    end
    $display("FIGURE result_latency_cycles %0d", largest_result_latency(first, last));
  endtask

  // Runs

  task automatic test_workload();
    longint window_cycles;
    longint window_vectors;
    real rate;
    start(450);
    run_engine();
    for (int q = 0; q < query_count; q++) begin
      send_query(q);
    end
    wait_results(100000);

    // throughput window: second query's first list beat to second-to-last query's last list beat
    window_cycles = final_beat_edge[query_count - 2] - first_beat_edge[1] + 1;
    window_vectors = 0;
    for (int q = 1; q <= query_count - 2; q++) begin
      window_vectors += query_vectors[q];
    end
    rate = real'(window_vectors) * 1000.0 / real'(window_cycles);
    note($sformatf("%0d vectors in %0d cycles", window_vectors, window_cycles));
    $display("FIGURE vectors_per_kilocycle %0.1f", rate);
    $display("FIGURE window_start_ns %0.1f", real'(first_beat_edge[1]) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(final_beat_edge[query_count - 2]) * period_ns);
    report_result_latency(0, query_count - 1);
    final_checks();
  endtask

  task automatic test_latency();
    start(450);
    run_engine();

    // overlapped queries, then queries alone
    for (int q = 0; q < 4; q++) begin
      send_query(q);
    end
    wait_results(20000);
    for (int q = 4; q < query_count; q++) begin
      send_query(q);
      wait_results(20000);
    end
    report_result_latency(0, query_count - 1);
    final_checks();
  endtask

  task automatic test_backpressure();
    start(200);
    request_ready_pct = 60;
    list_pause_pct = 15;
    query_gap_pct = 30;
    result_ready_pct = 70;
    run_engine();
    for (int q = 0; q < query_count; q++) begin
      send_query(q);
    end

    // Hold the east port from query 1's first result until query 2 is scanned and query 4 fills the rings. The
    // list beats stop once the credits run out, with query 3 at the heads of the lanes.
    while (!(result_order.size() > 0 && result_order[0] == 1 && first_offer_edge[1] >= 0)) begin
      @(posedge clk_core);
      if (cycle > cycle_limit - 1000) fail("query 1 gives no result");
    end
    result_hold = 1'b1;
    note("east port held at the first result of query 1");
    while (final_beat_edge[2] < 0 || first_beat_edge[4] < 0) begin
      @(posedge clk_core);
    end
    begin
      longint beats_before;
      int quiet;
      quiet = 0;
      beats_before = list_beats_taken;
      while (quiet < 300 && final_beat_edge[4] < 0) begin
        @(posedge clk_core);
        quiet = (list_beats_taken == beats_before) ? quiet + 1 : 0;
        beats_before = list_beats_taken;
      end
    end
    if (final_beat_edge[4] >= 0) fail("query 4 was scanned during the east stall, the rings never filled");
    note($sformatf("query 2 scanned, query 4 fills the rings, %0d list beats taken; east port released",
                   list_beats_taken));
    result_hold = 1'b0;

    // Hold the east port again from query 6's first result until query 11 has been ranked and walked. When query
    // 11 is taken, the rankings of queries 9 to 11 can still be ahead, 1,536 cycles each.
    while (!(result_order.size() > 0 && result_order[0] == 6 && first_offer_edge[6] >= 0)) begin
      @(posedge clk_core);
      if (cycle > cycle_limit - 1000) fail("query 6 gives no result");
    end
    result_hold = 1'b1;
    note("east port held at the first result of query 6");
    wait_taken(11, 20000);
    wait_cycles(3 * 1536 + 500);
    note("queries 7 to 11 walked; east port released");
    result_hold = 1'b0;
    wait_results(100000);
    final_checks();
  endtask

  task automatic test_short_lists();
    start(1700);
    run_engine();
    for (int q = 0; q < query_count; q++) begin
      send_query(q);
    end
    wait_results(100000);
    final_checks();

    // An empty query whose credit follows the query before it in the next cycle ended its walk while that query
    // still held its slot.
    note($sformatf("%0d empty queries freed their slots in the cycle after the query before them", back_to_back));
    if (back_to_back < 4) begin
      fail($sformatf("only %0d empty queries freed right behind a query, test is void", back_to_back));
    end
  endtask

  task automatic test_nprobe();
    start(100);
    run_engine();

    // each value alone, each followed by a normal query
    for (int q = 0; q < query_count - 2; q++) begin
      send_query(q);
      wait_results(20000);
      expect_register(REG_NPROBE, 32'hFF, 32'(query_nprobe[q]), "NPROBE read back");
      clear_errors((query_nprobe[q] < 1 || query_nprobe[q] > 16) ? ERROR_NPROBE_RANGE : 32'h0,
                   $sformatf("ERROR after a query with NPROBE %0d", query_nprobe[q]));
    end

    // NPROBE written while a query ranks
    send_query(query_count - 2);
    wait_taken(query_count - 2, 5000);
    wait_cycles(300);
    cfg_write_register(REG_NPROBE, 32'(query_nprobe[query_count - 1]));
    current_nprobe = query_nprobe[query_count - 1];
    note($sformatf("NPROBE = %0d written while query %0d ranks", current_nprobe, query_count - 2));
    if (query_done[query_count - 2]) fail("the query finished before the NPROBE write, test is void");
    send_query(query_count - 1);
    wait_results(20000);
    final_checks();
  endtask

  task automatic test_ties();
    start(100);
    run_engine();
    for (int q = 0; q < query_count; q++) begin
      send_query(q);
    end
    wait_results(100000);
    final_checks();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] reset_values [7];
    logic [7:0] unlisted [4];
    reset_values = '{32'h0, 32'h8, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
    unlisted = '{8'h07, 8'h10, 8'h80, 8'hFF};
    start(100);

    // reset values and unlisted indices
    for (int r = 0; r < 7; r++) begin
      expect_register(8'(r), 32'hFFFF_FFFF, reset_values[r], "reset value");
    end
    for (int u = 0; u < 4; u++) begin
      cfg_write_register(unlisted[u], 32'hFFFF_FFFF);
      expect_register(unlisted[u], 32'hFFFF_FFFF, 32'h0, "unlisted index");
    end
    for (int r = 0; r < 7; r++) begin
      expect_register(8'(r), 32'hFFFF_FFFF, reset_values[r], "after writes to unlisted indices");
    end
    note("reset values and unlisted indices");

    // read and write fields
    cfg_write_register(REG_NPROBE, 32'hA5A5_A53C);
    expect_register(REG_NPROBE, 32'hFF, 32'h3C, "NPROBE");
    cfg_write_register(REG_NPROBE, 32'h8);
    expect_register(REG_NPROBE, 32'hFF, 32'h8, "NPROBE");
    cfg_write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL with RUN written 0");
    cfg_write_register(REG_STATUS, 32'hFFFF_FFFF);
    cfg_write_register(REG_BIST_STATUS, 32'hFFFF_FFFF);
    cfg_write_register(REG_BIST_FAIL, 32'hFFFF_FFFF);
    cfg_write_register(REG_BIST_CTRL, 32'h0);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS after a write");
    expect_register(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a write");
    expect_register(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a write");
    expect_register(REG_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL");
    note("field access");

    // error events
    run_engine();
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL with RUN written 1");
    items.push_back(directory_row(5, 64'h0));
    wait_items_sent(1000);
    wait_cycles(20);
    expect_register(REG_ERROR, 32'h3F, ERROR_TABLE_DROP, "ERROR after a table row while running");
    cfg_write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'h3F, ERROR_TABLE_DROP, "ERROR after writing 0");
    items.push_back(row_item(KIND_LIST, list_beat(32'h77), '0, 1'b0));
    wait_items_sent(1000);
    begin
      item_t lone;
      lone = query_item(1, 1'b0, 1'b0, 1'b0);
      lone.data0 = lone.data1;
      lone.last0 = 1'b1;
      lone.two = 1'b0;
      items.push_back(lone);
    end
    wait_items_sent(1000);
    cfg_write_register(REG_BIST_CTRL, 32'h1);
    expect_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "STATUS after START while running");
    wait_cycles(20);
    expect_register(REG_ERROR, 32'h3F, ERROR_TABLE_DROP | ERROR_LIST_DROP | ERROR_QUERY_DROP | ERROR_BIST_REJECT,
                    "ERROR after four events");
    note("TABLE_DROP, LIST_DROP, QUERY_DROP and BIST_REJECT set");

    // clear one bit at a time
    value = ERROR_TABLE_DROP | ERROR_LIST_DROP | ERROR_QUERY_DROP | ERROR_BIST_REJECT;
    for (int b = 0; b < 6; b++) begin
      if (value[b]) begin
        cfg_write_register(REG_ERROR, 32'h1 << b);
        value[b] = 1'b0;
        expect_register(REG_ERROR, 32'h3F, value, $sformatf("ERROR after clearing bit %0d", b));
      end
    end
    note("RW1C");

    // NPROBE_RANGE and the status of a running search
    cfg_write_register(REG_NPROBE, 32'h0);
    current_nprobe = 0;
    send_query(0);
    wait_results(20000);
    expect_register(REG_ERROR, 32'h3F, ERROR_NPROBE_RANGE, "ERROR after NPROBE 0");
    cfg_write_register(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing all");
    send_query(1);
    wait_taken(1, 5000);
    wait_cycles(50);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS while a query runs");
    wait_results(20000);

    // RUN cleared while the ranking of query 2 is under way, from an idle engine. The ranking ends while RUN is 0,
    // and no list is requested until RUN is set again. The run is void if query 2 requests a list before RUN = 0 is
    // acknowledged, or if its first request comes a ranking time (1,536 cycles) or more after the write that sets RUN
    // again, since its ranking had then not started before RUN fell.
    begin
      longint stop_edge;
      longint run_edge;
      send_query(2);
      wait_taken(2, 5000);
      wait_cycles(100);
      cfg_write_register(REG_CTRL, 32'h0);
      stop_edge = cfg_last_ack_cycle;
      if (last_request_edge > taken_edge[2]) begin
        fail($sformatf("query 2 requested a list at cycle %0d, before RUN = 0 was acknowledged, test is void",
                       last_request_edge));
      end
      note($sformatf("query 2 taken at cycle %0d, RUN = 0 acknowledged at cycle %0d", taken_edge[2], stop_edge));
      wait_cycles(3000);
      if (last_request_edge > stop_edge) begin
        fail($sformatf("list request at cycle %0d, after RUN = 0 was acknowledged during the ranking of query 2",
                       last_request_edge));
      end
      expect_register(REG_STATUS, STATUS_IDLE, 32'h0, "STATUS with RUN = 0 after the ranking of query 2");
      run_edge = cycle;
      run_engine();
      while (last_request_edge <= stop_edge) begin
        @(posedge clk_core);
        if (cycle - run_edge > 5000) fail("query 2 requests no list after RUN is set again");
      end
      if (last_request_edge - run_edge >= RANKING_CYCLES) begin
        fail($sformatf("first request of query 2 %0d cycles after RUN is set again: its ranking had not started, %s",
                       last_request_edge - run_edge, "test is void"));
      end
      note($sformatf("first request of query 2 %0d cycles after RUN is set again", last_request_edge - run_edge));
      wait_results(20000);
    end

    // RUN cleared as the walk of query 3 passes its empty lists, parked until then behind the held request port.
    // No list is requested once the write is acknowledged, so the last list, after 12 empty ones, waits until RUN is
    // set again. The run is void if every list of the run was requested before the write was acknowledged.
    request_hold = 1'b1;
    send_query(3);
    wait_taken(3, 5000);
    while (!fab_req_valid) begin
      @(posedge clk_core);
      if (cycle - taken_edge[3] > 5000) fail("query 3 requests no list");
    end
    wait_cycles(100);
    request_hold = 1'b0;
    cfg_write_register(REG_CTRL, 32'h0);
    begin
      longint stop_edge;
      stop_edge = cfg_last_ack_cycle;
      if (requested_beats == beat_budget) begin
        fail("every list of query 3 was requested before RUN = 0 was acknowledged, test is void");
      end
      note($sformatf("request port released and RUN = 0 acknowledged at cycle %0d, %0d of %0d list beats requested",
                     stop_edge, requested_beats, beat_budget));
      wait_cycles(500);
      if (last_request_edge > stop_edge) begin
        fail($sformatf("list request at cycle %0d, after RUN = 0 was acknowledged", last_request_edge));
      end
    end
    run_engine();
    wait_results(20000);
    final_checks();
  endtask

  task automatic test_core_reset();
    logic [31:0] ignored;
    longint ack_edge;
    start(150);
    run_engine();
    for (int q = 0; q < 4; q++) begin
      send_query(q);
    end

    // Reset while query 1 is scanned and its lists are outstanding. Reads issued from query 1's first beat on take
    // 3,000 cycles, and the reset falls as the last earlier read completes, so that every read it cancels would fall
    // due after the first request that follows it.
    wait_done(0, 20000);
    wait_items_sent(5000);
    while (first_beat_edge[1] < 0 || responses.size() == 0) begin
      @(posedge clk_core);
    end
    fabric_latency = 3000;
    wait_cycles(40);
    cfg_write_register(REG_NPROBE, 32'd7);
    while (response_active || (responses.size() > 0 && longint'(responses[0].due) < cycle + 2000)) begin
      @(posedge clk_core);
    end
    if (responses.size() == 0) fail("no list read outstanding at the core reset, test is void");
    note($sformatf("NPROBE = 7 acknowledged; core reset with %0d list reads outstanding, due from cycle %0d",
                   responses.size(), responses[0].due));
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    wait_cycles(RESET_GRACE + 3);

    // a query waiting at the port and a register write pending through the reset
    items.push_back(query_item(4, 1'b1, 1'b1, 1'b1));
    fork
      begin
        cfg_access(1'b1, REG_CTRL, 32'h1, ignored);
        ack_edge = cfg_last_ack_cycle;
      end
      begin
        wait_cycles(40);
        #(period_ns * 0.2);
        rst_core_n = 1'b1;
        fabric_latency = 150;
        note("core reset released");
      end
    join
    if (ack_edge < release_edge) begin
      fail($sformatf("the write pending at the core reset was acknowledged at cycle %0d, before the reset ended",
                     ack_edge));
    end
    wait_taken(4, 100);
    if (taken_edge[4] != first_ready_edge + 1) begin
      fail($sformatf("query offered through the reset: fab_in_ready rose at cycle %0d, query complete at %0d",
                     first_ready_edge, taken_edge[4]));
    end
    note($sformatf("query 4 taken at the first ready cycle %0d", first_ready_edge));
    current_nprobe = 8;
    expect_register(REG_NPROBE, 32'hFF, 32'h8, "NPROBE written before the core reset");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL written during the core reset");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the core reset");
    for (int q = 5; q < query_count; q++) begin
      send_query(q);
    end
    wait_results(40000);
    begin
      int late;
      late = 0;
      foreach (cancelled_due[r]) begin
        if (cancelled_due[r] > first_request_after_reset) late++;
      end
      note($sformatf("%0d of the %0d reads cancelled by the core reset were due after the first request at cycle %0d",
                     late, cancelled_due.size(), first_request_after_reset));
      if (late == 0 || first_request_after_reset < 0) begin
        fail("no read cancelled by the core reset was due after the first request that followed it, test is void");
      end
    end
    final_checks();
  endtask

  task automatic raise_cfg_request(bit write, logic [7:0] address, logic [31:0] data);
    cfg_cycle();
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  task automatic reset_cfg_side(int cycles);
    #(0.7);
    rst_cfg_n = 1'b0;
    cfg_cycle();
    cfg_req = 1'b0;
    repeat (cycles) cfg_cycle();
    #(0.9);
    rst_cfg_n = 1'b1;
  endtask

  // A clk_cfg reset in test mode takes rst_cfg_n straight from the pin, so the register front end is in reset from
  // the first clk_cfg edge that sees the pin low. The core reset pin stays high, so the search must go on.
  task automatic cfg_reset_in_test_mode();
    logic [31:0] value;
    test_mode = 1'b1;
    note("test_mode = 1, scan_en = 0");

    // write raised five cycles before the pin falls
    raise_cfg_request(1'b1, REG_NPROBE, 32'd12);
    repeat (5) cfg_cycle();
    #(0.7);
    rst_cfg_n = 1'b0;
    for (int edges = 1; edges <= 8; edges++) begin
      @(posedge clk_cfg);
      #(0.1);
      if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack high %0d clk_cfg edges into the test-mode reset", edges));
      cfg_req = 1'b0;
    end

    // read raised during the reset
    cfg_write = 1'b0;
    cfg_addr = REG_CTRL;
    cfg_req = 1'b1;
    cfg_cycle();
    #(0.9);
    rst_cfg_n = 1'b1;
    note("test-mode clk_cfg reset in mid-access, write of NPROBE 12 raised 5 cycles before it");
    cfg_wait_ack(1'b1, "no cfg_ack for the read raised during the test-mode clk_cfg reset");
    value = cfg_rdata;
    cfg_req = 1'b0;
    cfg_cycle();
    cfg_wait_ack(1'b0, "cfg_ack did not fall after the request fell");
    if (value[0] !== 1'b1) fail("CTRL reads RUN = 0 when raised during the test-mode clk_cfg reset");

    // read raised in the first cycle after a second reset
    #(0.7);
    rst_cfg_n = 1'b0;
    repeat (6) cfg_cycle();
    #(0.9);
    rst_cfg_n = 1'b1;
    raise_cfg_request(1'b0, REG_NPROBE, 32'h0);
    cfg_cycle();
    cfg_wait_ack(1'b1, "no cfg_ack for the read raised in the first cycle after the test-mode clk_cfg reset");
    value = cfg_rdata;
    cfg_req = 1'b0;
    cfg_cycle();
    cfg_wait_ack(1'b0, "cfg_ack did not fall after the request fell");
    if (value[7:0] != 8'd12) begin
      fail($sformatf("NPROBE reads %0d after the test-mode clk_cfg reset, expected 12", value[7:0]));
    end

    // check the core side
    test_mode = 1'b0;
    expect_register(REG_STATUS, STATUS_IDLE, 32'h0, "STATUS after the test-mode clk_cfg resets");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the test-mode clk_cfg resets");
    note("test-mode clk_cfg resets left RUN set, the search running and NPROBE at 12");
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    start(150);
    run_engine();
    send_query(0);
    send_query(1);
    wait_taken(1, 5000);
    while (cycle < taken_edge[0] + 2000) begin
      @(posedge clk_core);
    end
    if (query_done[0]) fail("query 0 ended before the clk_cfg reset, test is void");

    // write raised five cycles before the reset takes effect
    raise_cfg_request(1'b1, REG_NPROBE, 32'd5);
    repeat (5) cfg_cycle();
    reset_cfg_side(8);
    note("clk_cfg reset in mid-access, write of NPROBE 5 raised 5 cycles before it");
    raise_cfg_request(1'b0, REG_NPROBE, 32'h0);
    cfg_cycle();
    cfg_wait_ack(1'b1, "no cfg_ack for the read raised in the first cycle after the clk_cfg reset");
    value = cfg_rdata;
    cfg_req = 1'b0;
    cfg_cycle();
    cfg_wait_ack(1'b0, "cfg_ack did not fall after the request fell");
    if (value[7:0] != 8'd5) fail($sformatf("NPROBE reads %0d after the clk_cfg reset, expected 5", value[7:0]));
    note("read in the first cycle after the clk_cfg reset returns NPROBE 5");

    // write raised one cycle before the reset may or may not apply
    raise_cfg_request(1'b1, REG_NPROBE, 32'd9);
    cfg_cycle();
    reset_cfg_side(6);
    cfg_read_register(REG_NPROBE, value);
    if (value[7:0] != 8'd5 && value[7:0] != 8'd9) begin
      fail($sformatf("NPROBE reads %0d after a write caught by the clk_cfg reset, expected 5 or 9", value[7:0]));
    end
    note($sformatf("write caught by the clk_cfg reset left NPROBE %0d", value[7:0]));

    // A read raised during a clk_cfg reset waits for its end, so cfg_ack stays low throughout the reset
    begin
      logic [31:0] held;
      held = value;
      #(0.7);
      rst_cfg_n = 1'b0;
      repeat (RESET_GRACE + 1) cfg_cycle();
      cfg_write = 1'b0;
      cfg_addr = REG_NPROBE;
      cfg_req = 1'b1;
      repeat (12) cfg_cycle();
      #(0.9);
      rst_cfg_n = 1'b1;
      cfg_wait_ack(1'b1, "no cfg_ack for the read raised during the clk_cfg reset");
      value = cfg_rdata;
      cfg_req = 1'b0;
      cfg_cycle();
      cfg_wait_ack(1'b0, "cfg_ack did not fall after the request fell");
      if (value[7:0] != held[7:0]) begin
        fail($sformatf("NPROBE reads %0d when raised during the clk_cfg reset, %0d before", value[7:0], held[7:0]));
      end
      note("read raised during the clk_cfg reset served after it");
    end
    cfg_reset_in_test_mode();
    if (query_done[1]) fail("query 1 ended before the NPROBE writes, test is void");
    cfg_write_register(REG_NPROBE, 32'd5);
    current_nprobe = 5;
    send_query(2);
    send_query(3);
    wait_results(40000);
    final_checks();
  endtask

  task automatic test_protocol();
    logic [767:0] far_centroid;
    item_t malformed;
    for (int d = 0; d < 96; d++) begin
      far_centroid[8*d +: 8] = 8'h7F;
    end
    start(100);
    cfg_write_register(REG_NPROBE, 32'd4);
    current_nprobe = 4;

    // malformed query and row while stopped
    malformed = query_item(1, 1'b0, 1'b0, 1'b0);
    malformed.two = 1'b0;
    items.push_back(malformed);
    items.push_back(row_item(KIND_LIST, list_beat(32'h4321), '0, 1'b0));
    wait_items_sent(1000);
    wait_cycles(20);
    clear_errors(ERROR_QUERY_DROP | ERROR_LIST_DROP, "ERROR after a query beat 0 followed by a list beat");
    items.push_back(row_item(KIND_CENTROID, {248'h0, 8'(query_first_cluster[1]), far_centroid[767:512]}, '0, 1'b0));
    wait_items_sent(1000);
    wait_cycles(20);
    clear_errors(ERROR_TABLE_DROP, "ERROR after a centroid row beat 1 alone");
    note("malformed query and centroid row dropped");

    // A centroid row cut short by a directory row is dropped and the directory row taken. The directory row
    // restores the list of query 0's nearest cluster, emptied by the row before.
    begin
      item_t cut;
      logic [63:0] emptied;
      emptied = directory_mem[query_first_cluster[0]];
      emptied[39:24] = 16'd0;
      items.push_back(directory_row(query_first_cluster[0], emptied));
      cut = row_item(KIND_CENTROID, far_centroid[511:0], '0, 1'b0);
      cut.last0 = 1'b0;
      items.push_back(cut);
      items.push_back(directory_row(query_first_cluster[0], directory_mem[query_first_cluster[0]]));
    end
    wait_items_sent(1000);
    wait_cycles(20);
    clear_errors(ERROR_TABLE_DROP, "ERROR after a centroid row cut short by a directory row");
    note("centroid row cut short by a directory row dropped, the directory row taken");
    run_engine();

    // table rows while running
    send_query(0);
    wait_taken(0, 5000);
    items.push_back(directory_row(query_first_cluster[1], {directory_mem[query_first_cluster[1]][63:40], 16'd0,
                                                           directory_mem[query_first_cluster[1]][23:0]}));
    items.push_back(centroid_row(query_first_cluster[1], far_centroid));
    wait_results(20000);
    send_query(1);
    wait_results(20000);
    clear_errors(ERROR_TABLE_DROP, "ERROR after table rows while running");
    note("table rows while running dropped");

    // list beat with no request
    items.push_back(row_item(KIND_LIST, list_beat(32'h1234), '0, 1'b0));
    wait_items_sent(1000);
    send_query(2);
    wait_results(20000);
    clear_errors(ERROR_LIST_DROP, "ERROR after a list beat with no request");
    note("list beat with no request dropped");

    // query with no free slot
    send_query(3);
    send_query(4);
    send_query(5);
    wait_taken(5, 5000);
    items.push_back(query_item(6, 1'b0, 1'b0, 1'b0));
    wait_items_sent(1000);
    wait_results(40000);
    wait_idle();
    if (credits != CREDITS) fail($sformatf("%0d credits after a dropped query, expected 3", credits));
    clear_errors(ERROR_QUERY_DROP, "ERROR after a query with no free slot");
    note("query with no free slot dropped, no credit returned");

    // short response
    next_shape = SHAPE_SHORT;
    items.push_back(query_item(7, 1'b1, 1'b1, 1'b0));
    while (fault_edge < 0) begin
      @(posedge clk_core);
      if (cycle > cycle_limit - 1000) fail("no short response was sent");
    end
    wait_cycles(30);
    expect_register(REG_STATUS, STATUS_FATAL, STATUS_FATAL, "STATUS after a short response");
    expect_register(REG_ERROR, 32'h3F, ERROR_LENGTH, "ERROR after a short response");
    items.push_back(query_item(8, 1'b1, 1'b0, 1'b0));
    wait_items_sent(1000);
    wait_cycles(400);
    expect_register(REG_ERROR, 32'h3F, ERROR_LENGTH, "ERROR after a query and list beats in the fatal state");
    note("short response: LENGTH and FATAL, query and list beats taken and dropped");

    // recovery, then a long response
    reset_core(20);
    wait_cycles(10);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS after the core reset");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the core reset");
    cfg_write_register(REG_NPROBE, 32'd4);
    current_nprobe = 4;
    run_engine();
    next_shape = SHAPE_LONG;
    items.push_back(query_item(9, 1'b1, 1'b1, 1'b0));
    while (fault_edge < 0) begin
      @(posedge clk_core);
      if (cycle > cycle_limit - 1000) fail("no long response was sent");
    end
    wait_cycles(400);
    expect_register(REG_STATUS, STATUS_FATAL, STATUS_FATAL, "STATUS after a long response");
    expect_register(REG_ERROR, 32'h3F, ERROR_LENGTH, "ERROR after a long response");
    note("long response: LENGTH and FATAL");

    // recovery
    reset_core(20);
    wait_cycles(10);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS after the second core reset");
    cfg_write_register(REG_NPROBE, 32'd4);
    current_nprobe = 4;
    run_engine();
    send_query(10);
    wait_results(20000);
    final_checks();
  endtask

  // lane and bank of each list bank macro, the index of each centroid macro, from the words written into them
  int ram_of_bank [2 * LANES];
  int ram_of_centroid [3];
  int directory_ram = -1;

  task automatic identify_macros();
    int votes [2 * LANES];
    int best;
    int total;
    for (int b = 0; b < 2 * LANES; b++) ram_of_bank[b] = -1;
    for (int m = 0; m < 3; m++) ram_of_centroid[m] = -1;
    for (int r = 0; r < ram_count; r++) begin
      if (ram_width[r] == 64) begin
        if (directory_ram >= 0) fail("two directory macros");
        directory_ram = r;
      end else if (ram_width[r] == 128) begin
        for (int b = 0; b < 2 * LANES; b++) votes[b] = 0;
        for (int t = 0; t < ram_traced[r]; t++) begin
          if (word_owner.exists(ram_trace[r][t][127:0])) begin
            votes[word_owner[ram_trace[r][t][127:0]]]++;
          end
        end
        best = 0;
        total = 0;
        for (int b = 0; b < 2 * LANES; b++) begin
          total += votes[b];
          if (votes[b] > votes[best]) best = b;
        end
        if (votes[best] < 2 || votes[best] * 4 < total * 3) begin
          fail($sformatf("cannot tell the lane and bank of %s from its %0d writes", ram_path[r], ram_traced[r]));
        end
        if (ram_of_bank[best] >= 0) fail($sformatf("two macros hold lane %0d bank %0d", best / 2, best % 2));
        ram_of_bank[best] = r;
        note($sformatf("%s holds lane %0d bank %0d", ram_path[r], best / 2, best % 2));
      end else begin
        for (int m = 0; m < 3; m++) begin
          for (int t = 0; t < ram_traced[r]; t++) begin
            for (int k = 0; k < 256; k++) begin
              if (ram_trace[r][t] == centroid_mem[k][256*m +: 256]) begin
                if (ram_of_centroid[m] >= 0 && ram_of_centroid[m] != r) begin
                  fail($sformatf("two macros hold dimensions %0d to %0d", 32 * m, 32 * m + 31));
                end
                ram_of_centroid[m] = r;
              end
            end
          end
        end
      end
    end
    for (int b = 0; b < 2 * LANES; b++) begin
      if (ram_of_bank[b] < 0) fail($sformatf("no macro identified as lane %0d bank %0d", b / 2, b % 2));
    end
    for (int m = 0; m < 3; m++) begin
      if (ram_of_centroid[m] < 0) fail($sformatf("no macro identified as centroid macro %0d", m));
      note($sformatf("%s holds centroid dimensions %0d to %0d", ram_path[ram_of_centroid[m]], 32 * m, 32 * m + 31));
    end
    if (directory_ram < 0) fail("no directory macro");
  endtask

  task automatic run_bist(logic [31:0] fail_map, string what);
    logic [31:0] status;
    int polls;
    longint begun;
    cfg_write_register(REG_BIST_CTRL, 32'h1);
    begun = cycle;
    expect_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, {"STATUS after START, ", what});
    polls = 0;
    do begin
      wait_cycles(200);
      cfg_read_register(REG_STATUS, status);
      polls++;
      if (polls > 100) fail({"BIST_BUSY never falls, ", what});
    end while (status[1]);
    note($sformatf("BIST (%s) ended within %0d cycles", what, cycle - begun));
    expect_register(REG_BIST_STATUS, 32'h3, fail_map != 0 ? 32'h3 : 32'h1, {"BIST_STATUS, ", what});
    expect_register(REG_BIST_FAIL, 32'hFFFF_FFFF, fail_map, {"BIST_FAIL, ", what});
  endtask

  task automatic test_bist();
    longint requested_before;
    trace_enable = 1'b1;
    identify = 1'b1;
    start(100);
    cfg_write_register(REG_NPROBE, 32'd4);
    current_nprobe = 4;
    run_engine();
    send_query(0);
    wait_results(20000);
    trace_enable = 1'b0;
    identify = 1'b0;
    identify_macros();

    // START while running is rejected
    cfg_write_register(REG_BIST_CTRL, 32'h1);
    expect_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "STATUS after START while running");
    clear_errors(ERROR_BIST_REJECT, "ERROR after START while running");
    cfg_write_register(REG_CTRL, 32'h0);
    wait_idle();

    // a pass, with a table row dropped while it runs
    cfg_write_register(REG_BIST_CTRL, 32'h1);
    expect_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "STATUS after START");
    items.push_back(directory_row(3, 64'h0));
    wait_items_sent(1000);
    begin
      logic [31:0] status;
      do begin
        wait_cycles(200);
        cfg_read_register(REG_STATUS, status);
      end while (status[1]);
    end
    expect_register(REG_BIST_STATUS, 32'h3, 32'h1, "BIST_STATUS of a clean pass");
    expect_register(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL of a clean pass");
    clear_errors(ERROR_TABLE_DROP, "ERROR after a table row during BIST");
    note("BIST passes, table row during BIST dropped");

    // stuck bits, one macro at a time
    stuck_address = 37;
    stuck_bit = 77;
    stuck_value = 1'b1;
    stuck_ram = ram_of_bank[2 * 2 + 1];
    run_bist(32'h1 << (4 + 2 * 2 + 1), "bit stuck at 1 in lane 2 bank 1");
    stuck_address = 200;
    stuck_bit = 17;
    stuck_value = 1'b0;
    stuck_ram = directory_ram;
    run_bist(32'h1 << 3, "bit stuck at 0 in the directory");
    stuck_address = 99;
    stuck_bit = 200;
    stuck_value = 1'b1;
    stuck_ram = ram_of_centroid[1];
    run_bist(32'h1 << 1, "bit stuck at 1 in centroid macro 1");
    stuck_address = 3;
    stuck_bit = 5;
    stuck_value = 1'b0;
    stuck_ram = ram_of_bank[0];
    run_bist(32'h1 << 4, "bit stuck at 0 in lane 0 bank 0");
    stuck_ram = -1;

    // A coupling fault whose victim is the last word read. March C- finds it only with its final read, in the
    // last element, so the result must take the compares still in flight when the walk ends.
    coupling_aggressor = 17;
    coupling_victim = 255;
    coupling_bit = 140;
    coupling_ram = ram_of_centroid[2];
    run_bist(32'h1 << 2, "falling write to word 17 sets bit 140 of word 255 in centroid macro 2");
    coupling_ram = -1;

    // tables again, and a query that waits for RUN
    load_tables();
    requested_before = requested_beats;
    send_query(1);
    wait_taken(1, 5000);
    wait_cycles(2000);
    if (requested_beats != requested_before || query_done[1]) fail("a query sent while RUN is 0 was searched");
    expect_register(REG_STATUS, STATUS_IDLE, 32'h0, "STATUS with a query waiting for RUN");
    note("query waits in its slot while RUN is 0");
    run_engine();
    wait_results(20000);
    final_checks();
  endtask

  // BIST_FAIL bit of a macro named lane1_bank0, centroid2 or directory, or -1
  function automatic int bist_fail_bit(string name);
    for (int m = 0; m < 3; m++) begin
      if (name == $sformatf("centroid%0d", m)) return m;
    end
    if (name == "directory") return 3;
    for (int b = 0; b < 2 * LANES; b++) begin
      if (name == $sformatf("lane%0d_bank%0d", b / 2, b % 2)) return 4 + b;
    end
    return -1;
  endfunction

  task automatic test_bist_fault();
    string macro;
    int fail_bit;
    int ram;
    int word;
    int bit_index;
    int value;
    string what;

    // read the fault
    if (!$value$plusargs("macro=%s", macro)) fail("no +macro=NAME given");
    fail_bit = bist_fail_bit(macro);
    if (fail_bit < 0) fail({"no macro named ", macro});
    if (!$value$plusargs("word=%d", word) || !$value$plusargs("bit=%d", bit_index)
        || !$value$plusargs("stuck=%d", value)) begin
      fail("the fault needs +word=N, +bit=N and +stuck=0 or 1");
    end

    // identify the macros from a query's writes
    trace_enable = 1'b1;
    identify = 1'b1;
    start(100);
    cfg_write_register(REG_NPROBE, 32'd4);
    current_nprobe = 4;
    run_engine();
    send_query(0);
    wait_results(20000);
    trace_enable = 1'b0;
    identify = 1'b0;
    identify_macros();
    cfg_write_register(REG_CTRL, 32'h0);
    wait_idle();
    ram = fail_bit < 3 ? ram_of_centroid[fail_bit] : fail_bit == 3 ? directory_ram : ram_of_bank[fail_bit - 4];
    if (word < 0 || word > 255 || bit_index < 0 || bit_index >= ram_width[ram] || value < 0 || value > 1) begin
      fail($sformatf("word %0d bit %0d stuck at %0d lies outside %s (256 x %0d)", word, bit_index, value, macro,
                     ram_width[ram]));
    end

    // pass without the fault
    run_bist(32'h0, "no fault");

    // plant the stuck bit and expect exactly its macro
    what = $sformatf("%s word %0d bit %0d stuck at %0d", macro, word, bit_index, value);
    note($sformatf("planting %s in %s", what, ram_path[ram]));
    stuck_ram = ram;
    stuck_address = word;
    stuck_bit = bit_index;
    stuck_value = 1'(value);
    run_bist(32'h1 << fail_bit, what);
    if (!failed) note($sformatf("BIST_FAIL 0x%03h names %s alone", 32'h1 << fail_bit, macro));

    // pass again once the fault is removed
    stuck_ram = -1;
    run_bist(32'h0, "fault removed");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR at the end");
  endtask

  // Lane count runs

  // planted list vectors, as byte addresses and the codes of one vector
  longint plant_start = -1;
  longint plant_end = -1;
  logic [767:0] plant_codes;

  function automatic logic [7:0] fabric_byte(logic [31:0] address);
    if (longint'(address) >= plant_start && longint'(address) < plant_end) begin
      return plant_codes[8 * ((longint'(address) - plant_start) % 96) +: 8];
    end
    return list_byte(address);
  endfunction

  function automatic logic [511:0] fabric_list_beat(logic [31:0] beat_address);
    logic [511:0] beat;
    logic [31:0] first;
    beat = list_beat(beat_address);
    first = {beat_address[25:0], 6'd0};
    if (longint'(first) + 64 > plant_start && longint'(first) < plant_end) begin
      for (int i = 0; i < 64; i++) begin
        beat[8*i +: 8] = fabric_byte(first + 32'(i));
      end
    end
    return beat;
  endfunction

  // Reference search of one query over the tables in use, with the planted vectors
  int reference_probed [16];

  function automatic int dimension(logic [767:0] vector, int d);
    return int'($signed(vector[8*d +: 8]));
  endfunction

  task automatic rank_query(int query, output int probes);
    int distance [256];
    int best;
    bit taken;
    probes = query_nprobe[query] < 1 ? 1 : query_nprobe[query] > 16 ? 16 : query_nprobe[query];
    for (int k = 0; k < 256; k++) begin
      distance[k] = 0;
      for (int d = 0; d < 96; d++) begin
        distance[k] += (dimension(query_mem[query][767:0], d) - dimension(centroid_mem[k], d))
                       * (dimension(query_mem[query][767:0], d) - dimension(centroid_mem[k], d));
      end
    end

    // nearest first, equal distances to the lower cluster
    for (int p = 0; p < probes; p++) begin
      best = -1;
      for (int k = 0; k < 256; k++) begin
        taken = 1'b0;
        for (int j = 0; j < p; j++) begin
          if (reference_probed[j] == k) taken = 1'b1;
        end
        if (!taken && (best < 0 || distance[k] < distance[best])) best = k;
      end
      reference_probed[p] = best;
    end
  endtask

  task automatic reference_search(int query, int offset);
    int probes;
    int residual [96];
    int length;
    int sum;
    int difference;
    int kept;
    int place;
    int best_distance [16];
    logic [23:0] best_id [16];
    logic [23:0] id;
    logic [63:0] entry;
    logic [31:0] start;
    longint vectors;
    longint beats;
    rank_query(query, probes);
    kept = 0;
    vectors = 0;
    beats = 0;
    for (int p = 0; p < probes; p++) begin
      entry = directory_mem[reference_probed[p]];
      length = int'(entry[39:24]);
      if (length > 0) begin
        beats += (96 * length + 63) / 64;
        for (int d = 0; d < 96; d++) begin
          residual[d] = dimension(query_mem[query][767:0], d) - dimension(centroid_mem[reference_probed[p]], d);
        end

        // score every vector, keeping the 16 nearest by distance and then ID
        for (int i = 0; i < length; i++) begin
          start = {entry[23:0], 6'd0} + 32'(96 * i);
          sum = 0;
          for (int d = 0; d < 96; d++) begin
            difference = residual[d] - int'($signed(fabric_byte(start + 32'(d))));
            sum += difference * difference;
          end
          id = entry[63:40] + 24'(i);
          vectors++;
          if (kept < 16 || sum < best_distance[15] || (sum == best_distance[15] && id < best_id[15])) begin
            place = kept < 16 ? kept : 15;
            while (place > 0 && (best_distance[place - 1] > sum
                                 || (best_distance[place - 1] == sum && best_id[place - 1] > id))) begin
              best_distance[place] = best_distance[place - 1];
              best_id[place] = best_id[place - 1];
              place--;
            end
            best_distance[place] = sum;
            best_id[place] = id;
            if (kept < 16) kept++;
          end
        end
        note($sformatf("reference: query %0d, cluster %0d (rank %0d) scored, %0d vectors so far", query,
                       reference_probed[p], p, vectors));
        $fflush;
      end
    end

    // the single all-ones beat of a query with no vector
    if (kept == 0) begin
      best_distance[0] = 24'hFF_FFFF;
      best_id[0] = 24'hFF_FFFF;
      kept = 1;
    end
    for (int r = 0; r < kept; r++) begin
      expected_mem[offset + r] = {3'b0, r == kept - 1, query_tag[query], best_id[r], 24'(best_distance[r])};
    end
    query_results[query] = kept;
    query_vectors[query] = int'(vectors);
    query_beats[query] = int'(beats);
    query_first_cluster[query] = reference_probed[0];
    query_offset[query] = offset;
  endtask

  // Wrap case: query A scans cluster 16 (vectors 0 to 999), query B the 16 lists of 65,535 vectors that share one
  // base, so its vector 1,047,576 is numbered 2^20 and wraps to 0 at offset 64,551 of its 16th list.
  localparam int WRAP_LENGTH = 65535;
  localparam int WRAP_FIRST_LENGTH = 1000;
  localparam int PLANT_OFFSET = 64543;
  localparam int PLANT_COUNT = 12;
  localparam logic [23:0] WRAP_BASE = 24'h01_0000;
  localparam logic [23:0] FIRST_BASE = 24'h04_0000;
  localparam logic [23:0] SPARE_BASE = 24'h05_0000;

  task automatic build_wrap_case();
    logic [767:0] point;
    int spread;
    int offset;
    int last_rank;
    int probes;
    int wrap_index;
    int list_rank;
    logic [23:0] wrap_ids [2];
    int found;

    // the point P, sixteen centroids within 1 of it at distinct distances, and far centroids
    for (int d = 0; d < 96; d++) begin
      point[8*d +: 8] = 8'((37 * d) % 161 - 80);
    end
    for (int k = 0; k < 16; k++) begin
      spread = 2 + 5 * ((7 * k) % 16);
      for (int d = 0; d < 96; d++) begin
        offset = ((11 * d + 5 * k) % 96) < spread ? ((d + k) % 2 == 1 ? 1 : -1) : 0;
        centroid_mem[k][8*d +: 8] = 8'(dimension(point, d) + offset);
      end
    end
    for (int k = 16; k < 256; k++) begin
      for (int d = 0; d < 96; d++) begin
        centroid_mem[k][8*d +: 8] = k == 16 ? 8'd100 : 8'((53 * d + 29 * k) % 201 - 100);
      end
    end

    // one base for clusters 0 to 15, a list of 1,000 for cluster 16, short lists elsewhere
    for (int k = 0; k < 256; k++) begin
      if (k < 16) begin
        directory_mem[k] = {24'h10_0000 + 24'(k << 16), 16'(WRAP_LENGTH), WRAP_BASE};
      end else if (k == 16) begin
        directory_mem[k] = {24'h00_0100, 16'(WRAP_FIRST_LENGTH), FIRST_BASE};
      end else begin
        directory_mem[k] = {24'h80_0000 + 24'(4 * k), 16'd2, SPARE_BASE + 24'(2 * k)};
      end
      centroid_sets[0][k] = centroid_mem[k];
      directory_sets[0][k] = directory_mem[k];
    end
    table_count = 1;

    // queries A and B
    query_count = 2;
    query_mem[0] = {8'd0, 8'd1, 16'h5A00, centroid_mem[16]};
    query_mem[1] = {8'd0, 8'd16, 16'h5A01, point};
    for (int q = 0; q < 2; q++) begin
      query_nprobe[q] = int'(query_mem[q][791:784]);
      query_tag[q] = query_mem[q][783:768];
      query_table[q] = 0;
    end

    // Plant twelve vectors equal to P minus B's 16th centroid, which score 0 in that list alone
    rank_query(1, probes);
    for (int p = 0; p < 16; p++) begin
      if (reference_probed[p] > 15) fail($sformatf("query B probes cluster %0d at rank %0d", reference_probed[p], p));
    end
    last_rank = reference_probed[15];
    for (int d = 0; d < 96; d++) begin
      plant_codes[8*d +: 8] = 8'(dimension(point, d) - dimension(centroid_mem[last_rank], d));
    end
    plant_start = longint'({WRAP_BASE, 6'd0}) + 96 * PLANT_OFFSET;
    plant_end = plant_start + 96 * PLANT_COUNT;
    note($sformatf("query B ranks cluster %0d 16th; vectors %0d to %0d of the shared list planted", last_rank,
                   PLANT_OFFSET, PLANT_OFFSET + PLANT_COUNT - 1));

    // expected results
    reference_search(0, 0);
    reference_search(1, query_results[0]);
    if (query_vectors[0] != WRAP_FIRST_LENGTH || query_vectors[1] != 16 * WRAP_LENGTH) begin
      fail($sformatf("queries scan %0d and %0d vectors", query_vectors[0], query_vectors[1]));
    end

    // The vectors numbered 2^20 - 1 and 2^20 (0) must be among B's results, or the run is void.
    wrap_index = (1 << 20) - query_vectors[0];
    list_rank = wrap_index / WRAP_LENGTH;
    offset = wrap_index % WRAP_LENGTH;
    wrap_ids[0] = directory_mem[reference_probed[list_rank]][63:40] + 24'(offset - 1);
    wrap_ids[1] = directory_mem[reference_probed[list_rank]][63:40] + 24'(offset);
    found = 0;
    for (int r = 0; r < query_results[1]; r++) begin
      if (expected_mem[query_offset[1] + r][47:24] == wrap_ids[0]
          || expected_mem[query_offset[1] + r][47:24] == wrap_ids[1]) begin
        found++;
      end
    end
    if (found != 2) fail("the vectors on either side of the wrap are not among the results, test is void");
    note($sformatf("B's vector %0d is numbered 0 after the wrap, offset %0d of its list at rank %0d", wrap_index,
                   offset, list_rank));
    note($sformatf("IDs %06h and %06h, on either side of the wrap, are among the results", wrap_ids[0], wrap_ids[1]));
    for (int r = 0; r < query_results[1]; r++) begin
      note($sformatf("expected B result %0d: distance %0d id %06h", r, expected_mem[query_offset[1] + r][23:0],
                     expected_mem[query_offset[1] + r][47:24]));
    end
  endtask

  task automatic report_wrap_progress(longint total);
    longint next;
    bit wrapped;
    next = 0;
    wrapped = 1'b0;
    while (!query_done[1]) begin
      wait_cycles(1000);
      if (vector_count >= next) begin
        note($sformatf("%0d of %0d vectors requested, %0d list beats taken, %0d result beats", vector_count, total,
                       list_beats_taken, query_done[0] ? query_results[0] + result_beat : result_beat));
        $fflush;
        next += 131072;
      end
      if (!wrapped && vector_count > (1 << 20)) begin
        wrapped = 1'b1;
        note("vector numbers wrapped through 2^20 at the fabric's full rate");
      end
    end
  endtask

  task automatic test_lane_wrap();
    longint total;
    longint slowest;
    total = longint'(query_vectors[0]) + longint'(query_vectors[1]);

    // Allow twice the time of the slower of the lanes (6 / LANES cycles a vector) and the port (1.5 cycles)
    slowest = LANES >= 4 ? 3 : 12 / LANES;
    cycle_limit = total * slowest + 200000;
    note($sformatf("LANES = %0d, %0d vectors, watchdog at %0d cycles", LANES, total, cycle_limit));
    start(20);
    run_engine();
    send_query(0);
    send_query(1);
    fork
      wait_results(int'(cycle_limit));
      report_wrap_progress(total);
    join
    final_checks();
  endtask

  // The rate that the lanes and the port allow, less one vector a kilocycle for the edges of the window
  // With a varying latency the bar stands only where the port sets it, because the lanes' own rate then falls.
  task automatic test_lane_rate(int least, int latency);
    longint window_cycles;
    longint window_vectors;
    real rate;
    real lane_rate;
    real port_rate;
    int bar;
    start(latency);
    if (least != latency) begin
      fabric_latency_least = least;
    end
    run_engine();
    for (int q = 0; q < query_count; q++) begin
      send_query(q);
    end
    wait_results(200000);

    // throughput window: second query's first list beat to second-to-last query's last list beat
    window_cycles = final_beat_edge[query_count - 2] - first_beat_edge[1] + 1;
    window_vectors = 0;
    for (int q = 1; q <= query_count - 2; q++) begin
      window_vectors += query_vectors[q];
    end
    rate = real'(window_vectors) * 1000.0 / real'(window_cycles);
    lane_rate = 1000.0 * real'(LANES) / 6.0;
    port_rate = 1000.0 * real'(window_vectors) / (1.5 * real'(window_vectors) + 2.0 * real'(query_count - 2));
    bar = $rtoi(lane_rate < port_rate ? lane_rate : port_rate) - 1;
    if (least == latency) begin
      note($sformatf("%0d vectors in %0d cycles at fabric latency %0d", window_vectors, window_cycles, latency));
    end else begin
      note($sformatf("%0d vectors in %0d cycles at fabric latency %0d to %0d", window_vectors, window_cycles, least,
                     latency));
    end
    if (least != latency && lane_rate < port_rate) begin
      bar = 0;
      $display("no rate bar: %0d lanes score %0.1f and the port carries %0.1f, and the lanes' rate falls %s", LANES,
               lane_rate, port_rate, "when the fabric latency varies");
    end else begin
      $display("rate bar %0d vectors per kilocycle: %0d lanes score %0.1f and the port carries %0.1f, %s", bar, LANES,
               lane_rate, port_rate, "less one for the edges of the window");
    end
    $display("FIGURE vectors_per_kilocycle %0.1f", rate);
    $display("FIGURE rate_bar %0d", bar);
    final_checks();
    if (rate < real'(bar)) begin
      fail($sformatf("%0.1f vectors per kilocycle, below the bar of %0d", rate, bar));
    end
  endtask

  // Draw each request's fabric latency from 1 to 450 cycles, unless plusargs give another range
  task automatic test_varying_latency();
    int least = 1;
    int latency = 450;
    void'($value$plusargs("latency_least=%d", least));
    void'($value$plusargs("latency_most=%d", latency));
    test_lane_rate(least, latency);
  endtask

  // Case loading and the run

  task automatic load_case(string name);
    string folder;
    int handle;
    int offset;
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "meta.hex"}, "r");
    if (handle == 0) fail({"no case ", folder, "meta.hex; run the bench from the repository root"});
    $fclose(handle);
    $readmemh("tests/cases/centroids.hex", centroid_mem);
    $readmemh({folder, "directory.hex"}, directory_mem);
    $readmemh({folder, "queries.hex"}, query_mem);
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "expected.hex"}, expected_mem);
    query_count = int'(meta_mem[0][31:0]);
    if (query_count < 1 || query_count > MAX_QUERIES) fail($sformatf("case holds %0d queries", query_count));

    // tables that queries load for themselves, table 0 being the shared centroids and the case's directory
    table_count = int'(meta_mem[0][39:32]) + 1;
    if (table_count > MAX_TABLES) fail($sformatf("case holds %0d tables", table_count));
    for (int k = 0; k < 256; k++) begin
      centroid_sets[0][k] = centroid_mem[k];
      directory_sets[0][k] = directory_mem[k];
    end
    for (int t = 1; t < table_count; t++) begin
      $readmemh({folder, $sformatf("centroids_%0d.hex", t)}, centroid_mem);
      $readmemh({folder, $sformatf("directory_%0d.hex", t)}, directory_mem);
      for (int k = 0; k < 256; k++) begin
        centroid_sets[t][k] = centroid_mem[k];
        directory_sets[t][k] = directory_mem[k];
      end
    end
    for (int k = 0; k < 256; k++) begin
      centroid_mem[k] = centroid_sets[0][k];
      directory_mem[k] = directory_sets[0][k];
    end
    offset = 0;
    for (int q = 0; q < query_count; q++) begin
      query_beats[q] = int'(meta_mem[q + 1][79:48]);
      query_vectors[q] = int'(meta_mem[q + 1][47:16]);
      query_results[q] = int'(meta_mem[q + 1][15:8]);
      query_first_cluster[q] = int'(meta_mem[q + 1][7:0]);
      query_offset[q] = offset;
      query_nprobe[q] = int'(query_mem[q][791:784]);
      query_tag[q] = query_mem[q][783:768];
      query_table[q] = int'(query_mem[q][799:792]);
      if (query_table[q] >= table_count) begin
        fail($sformatf("query %0d names table %0d of %0d", q, query_table[q], table_count));
      end
      offset += query_results[q];
    end
    note($sformatf("case %s: %0d queries, %0d result beats, %0d tables", name, query_count, offset, table_count));
  endtask

  initial begin
    for (int q = 0; q < MAX_QUERIES; q++) begin
      query_taken[q] = 1'b0;
      query_done[q] = 1'b0;
      taken_edge[q] = -1;
      first_beat_edge[q] = -1;
      final_beat_edge[q] = -1;
      first_offer_edge[q] = -1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end

    // Turn the design's own assertions off on request, so that the verdict rests on the ports alone
    if ($test$plusargs("no_rtl_assertions")) begin
      $assertoff(0, dut);
      note("assertions in the design turned off");
    end

    // The fault runs share the case of the bist run, and the lane rate run at latency 450 and the varying latency run
    // the workload's.
    if (test == "lane_wrap") begin
      build_wrap_case();
    end else if (test == "lane_rate_workload" || test == "varying_latency") begin
      load_case("workload");
    end else begin
      load_case(test == "bist_fault" ? "bist" : test);
    end
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "short_lists": test_short_lists();
      "nprobe": test_nprobe();
      "ties": test_ties();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "protocol": test_protocol();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "lane_wrap": test_lane_wrap();
      "lane_rate": test_lane_rate(20, 20);
      "lane_rate_workload": test_lane_rate(450, 450);
      "varying_latency": test_varying_latency();
      default: fail({"unknown test ", test});
    endcase
    if (vector_latency_max >= 0) begin
      note($sformatf("largest vector latency %0d cycles", vector_latency_max));
      if (vector_latency_fault != "") fail(vector_latency_fault);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
