module methone_rre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rre_pkg::*;
  import rre_ref_pkg::*;

  localparam int LINK0 = 0;
  localparam int LINK1 = 1;
  localparam int HUB = 2;
  localparam int ACK = 3;

  localparam int RSP0 = 0;
  localparam int RSP1 = 1;
  localparam int INV = 2;
  localparam int REL = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int GEN_QUEUE = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_STREAM = 2;

  localparam int MAX_FAILS = 20;

  // CLOCKS AND RESETS
  real         period_ns = 1.111;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  // DUT PORTS
  logic         link_req0_valid = 1'b0;
  logic         link_req0_ready;
  logic [127:0] link_req0_data = '0;
  logic         link_req1_valid = 1'b0;
  logic         link_req1_ready;
  logic [127:0] link_req1_data = '0;
  logic         link_rsp0_valid;
  logic         link_rsp0_ready = 1'b0;
  logic [95:0]  link_rsp0_data;
  logic         link_rsp1_valid;
  logic         link_rsp1_ready = 1'b0;
  logic [95:0]  link_rsp1_data;
  logic         link_inv_valid;
  logic         link_inv_ready = 1'b0;
  logic [95:0]  link_inv_data;
  logic [7:0]   link_inv_peer_mask;
  logic         link_ack_valid = 1'b0;
  logic         link_ack_ready;
  logic [47:0]  link_ack_data = '0;
  logic         hub_notice_valid = 1'b0;
  logic         hub_notice_ready;
  logic [63:0]  hub_notice_data = '0;
  logic         hub_release_valid;
  logic         hub_release_ready = 1'b0;
  logic [63:0]  hub_release_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  methone_rre dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .link_req0_valid   (link_req0_valid),
    .link_req0_ready   (link_req0_ready),
    .link_req0_data    (link_req0_data),
    .link_req1_valid   (link_req1_valid),
    .link_req1_ready   (link_req1_ready),
    .link_req1_data    (link_req1_data),
    .link_rsp0_valid   (link_rsp0_valid),
    .link_rsp0_ready   (link_rsp0_ready),
    .link_rsp0_data    (link_rsp0_data),
    .link_rsp1_valid   (link_rsp1_valid),
    .link_rsp1_ready   (link_rsp1_ready),
    .link_rsp1_data    (link_rsp1_data),
    .link_inv_valid    (link_inv_valid),
    .link_inv_ready    (link_inv_ready),
    .link_inv_data     (link_inv_data),
    .link_inv_peer_mask(link_inv_peer_mask),
    .link_ack_valid    (link_ack_valid),
    .link_ack_ready    (link_ack_ready),
    .link_ack_data     (link_ack_data),
    .hub_notice_valid  (hub_notice_valid),
    .hub_notice_ready  (hub_notice_ready),
    .hub_notice_data   (hub_notice_data),
    .hub_release_valid (hub_release_valid),
    .hub_release_ready (hub_release_ready),
    .hub_release_data  (hub_release_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RANDOM NUMBERS
  // The bench keeps its own generator, so that +seed steers every process alike.
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rnd32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    if (n == 0) return 0;
    return rnd32() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return rnd(100) < percent;
  endfunction

  // BENCH STATE
  rre_ref_model model;
  string        test_name = "random";
  int           seed = 1;
  int           fails = 0;
  bit           finished = 1'b0;
  bit           trace = 1'b0;

  longint       cycle = 0;
  int           reset_edges = 0;
  bit           judge = 1'b0;
  bit           core_init = 1'b0;
  longint       release_edge = 0;
  longint       last_progress = 0;

  // link, hub and acknowledgment sources
  bit           src_busy [4] = '{4{1'b0}};
  logic [127:0] src_item [4] = '{4{128'h0}};
  logic [127:0] queue_link0 [$];
  logic [127:0] queue_link1 [$];
  logic [127:0] queue_hub [$];
  int           gen_mode [3] = '{3{GEN_QUEUE}};
  int           gen_idle_pct [3] = '{3{0}};
  int           gen_write_pct = 30;
  int           gen_unknown_pct = 3;
  int           stream_write_pct = 0;
  int           stream_seq = 0;
  bit           junk_bits = 1'b0;
  logic [15:0]  tag_next [3] = '{16'h1000, 16'h5000, 16'h9000};

  // response, invalidation and release sinks
  int           ready_mode [4] = '{4{READY_ALWAYS}};
  int           ready_pct [4] = '{4{100}};
  logic         ready_next [4] = '{4{1'b0}};
  logic         valid_before_ready [4] = '{4{1'b0}};
  logic         out_of_reset = 1'b0;
  logic         prev_valid [4] = '{4{1'b0}};
  logic         prev_ready [4] = '{4{1'b0}};
  logic [95:0]  prev_data [4] = '{4{96'h0}};
  longint       visible_since [2] = '{2{0}};

  // peers answering invalidations
  typedef struct packed {
    logic [47:0] data;
    longint      due;
  } ack_item_t;

  ack_item_t    ack_pending [$];
  logic [47:0]  ack_inject [$];
  bit           ack_hold_page [logic [31:0]];
  int           ack_delay_min = 1;
  int           ack_delay_max = 4;
  bit           ack_shuffle = 1'b0;
  int           ack_stream = 0;
  logic [47:0]  ack_stream_data = '0;

  // random traffic, one owner per set or per page
  int           lock_count [2048] = '{default: 0};
  logic [31:0]  lock_page [2048] = '{default: 32'h0};
  bit           lock_write [2048] = '{default: 1'b0};
  logic [31:0]  pool [$];
  int           pool_index [logic [31:0]];
  bit           page_locks = 1'b0;          // one owner per page, for pools of at most four pages a set

  // codes that directed requests expect, one bit per code
  logic [15:0]  intent [2][logic [15:0]];

  // logs for directed checks
  typedef struct packed {
    logic [31:0] page;
    logic [2:0]  peer;
    longint      edge_at;
    logic [95:0] data;
  } inv_rec_t;

  typedef struct packed {
    logic [31:0] page;
    logic [1:0]  source;
    longint      edge_at;
    logic [3:0]  code;
    logic [15:0] tag;
  } event_rec_t;

  inv_rec_t     inv_log [$];
  event_rec_t   done_log [$];
  bit           logging = 1'b1;
  longint       last_accept_edge [3] = '{3{0}};
  int           link_accepts = 0;
  bit           counting = 1'b0;
  longint       link_accept_edges [$];
  longint       hub_accept_edges [$];
  bit           edge_logging = 1'b0;
  bit           droop_expected = 1'b0;
  int           unknown_accepts = 0;

  // REPLICA handshakes, for the order against earlier grants of their page to their peer
  typedef struct packed {
    logic [31:0] page;
    logic [2:0]  peer;
    longint      accepted;
    longint      edge_at;
  } replica_rec_t;

  replica_rec_t replica_log [$];

  // ring side
  logic [15:0]  ring_tx [$];
  logic [15:0]  ring_rx [$];
  bit           ring_tx_busy = 1'b0;
  logic [15:0]  ring_tx_flit = '0;
  int           ring_ready_pct = 100;
  logic         ring_ready_next = 1'b0;
  int           ring_reset_edges = 0;
  bit           ring_judge = 1'b0;
  logic         ring_prev_valid = 1'b0;
  logic         ring_prev_ready = 1'b0;
  logic [15:0]  ring_prev_data = '0;
  int           core_accesses = 0;

  // FAILURES AND END OF RUN
  function automatic void fail(string text);
    fails++;
    $display("BENCH FAIL %0t edge %0d: %s", $time, cycle, text);
  endfunction

  function automatic void finish_run();
    int total;
    if (finished) return;
    finished = 1'b1;
    model.finish_checks();
    total = fails + model.errors;
    model.report(test_name);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", total, test_name);
      $error("testbench found %0d errors", total);
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (judge && !finished && fails + model.errors >= MAX_FAILS) begin
      $display("stopping after %0d errors", fails + model.errors);
      finish_run();
    end
  end

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    #(0.37ns);
    forever begin
      clk = 1'b1;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
      #(period_ns * 0.5 * 1ns);
    end
  end

  // The ring clock starts at an odd offset and is asynchronous to clk.
  initial begin
    #(3.3ns);
    forever begin
      ring_clk = 1'b1;
      #(5ns);
      ring_clk = 1'b0;
      #(5ns);
    end
  end

  // REQUEST BUILDERS
  function automatic logic [127:0] link_header(logic [3:0] opcode, logic [2:0] peer, logic [31:0] page,
                                               logic [15:0] tag);
    logic [127:0] d = '0;
    d[3:0] = opcode;
    d[10:8] = peer;
    d[31:16] = tag;
    d[47:32] = 16'(rnd32());
    d[79:48] = page;
    if (junk_bits) begin
      d[7:4] = 4'(rnd32());
      d[15:11] = 5'(rnd32());
      d[127:80] = {16'(rnd32()), rnd32()};
    end
    return d;
  endfunction

  function automatic logic [63:0] hub_header(logic [31:0] page, logic [15:0] tag);
    return {tag, page, 16'(rnd32())};
  endfunction

  function automatic logic [15:0] take_tag(int source);
    logic [15:0] t = tag_next[source];
    tag_next[source] = tag_next[source] + 16'd1;
    return t;
  endfunction

  // With at most four pages a set the filter never replaces and the directory never fills, so the
  // order of lookups to one set changes no outcome and pages of one set may meet in the pipeline.
  function automatic int lock_key(logic [31:0] page);
    if (page_locks) return pool_index[page];
    return int'(page[10:0]);
  endfunction

  function automatic logic [31:0] make_page(int s, int set, int tag);
    return {21'(tag), 8'(set), 3'(s)};
  endfunction

  // RANDOM TRAFFIC
  function automatic bit gen_random(int source, output logic [127:0] item);
    logic [31:0] page;
    bit          write;
    int          key;
    logic [2:0]  peer;
    logic [3:0]  opcode;
    item = '0;
    if (pool.size() == 0 || chance(gen_idle_pct[source])) return 1'b0;
    peer = 3'(rnd(8));
    if (source != HUB && chance(gen_unknown_pct)) begin
      opcode = rnd(2) == 0 ? 4'd0 : 4'(5 + rnd(11));
      item = link_header(opcode, peer, pool[rnd(pool.size())], take_tag(source));
      return 1'b1;
    end
    write = (source == HUB) || chance(gen_write_pct);
    for (int attempt = 0; attempt < 4; attempt++) begin
      page = pool[rnd(pool.size())];
      key = lock_key(page);
      if (lock_count[key] == 0) begin
        lock_count[key] = 1;
        lock_page[key] = page;
        lock_write[key] = write;
      end else if (write && lock_write[key] && lock_page[key] == page) begin
        lock_count[key]++;
      end else begin
        continue;
      end
      if (source == HUB) begin
        item = {64'h0, hub_header(page, take_tag(HUB))};
      end else begin
        opcode = write ? 4'(OP_WRITE + rnd(3)) : OP_READ;
        item = link_header(opcode, peer, page, take_tag(source));
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void unlock(rre_request r);
    int key;
    if (r == null || r.kind == KIND_UNKNOWN || !pool_index.exists(r.page)) return;
    key = lock_key(r.page);
    if (lock_count[key] > 0) lock_count[key]--;
  endfunction

  // Locks belong to requests the engine still owes, and to requests being offered.
  function automatic void relock();
    foreach (lock_count[i]) lock_count[i] = 0;
    for (int source = 0; source < 3; source++) begin
      if (src_busy[source] && gen_mode[source] == GEN_RANDOM) begin
        logic [31:0] page = (source == HUB) ? src_item[source][47:16] : src_item[source][79:48];
        bit write = (source == HUB) || (src_item[source][3:0] inside {OP_WRITE, OP_WRITE_PARTIAL, OP_ATOMIC});
        bit known = (source == HUB) || (src_item[source][3:0] inside {OP_READ, OP_WRITE, OP_WRITE_PARTIAL, OP_ATOMIC});
        if (known && pool_index.exists(page)) begin
          lock_count[lock_key(page)]++;
          lock_page[lock_key(page)] = page;
          lock_write[lock_key(page)] = write;
        end
      end
    end
  endfunction

  function automatic bit gen_stream(int source, output logic [127:0] item);
    logic [31:0] page = make_page(rnd(8), rnd(256), 21'h080000 + stream_seq);
    stream_seq++;
    if (source == HUB) begin
      item = {64'h0, hub_header(page, take_tag(HUB))};
    end else if (chance(stream_write_pct)) begin
      item = link_header(4'(OP_WRITE + rnd(3)), 3'(rnd(8)), page, take_tag(source));
    end else begin
      item = link_header(OP_READ, 3'(rnd(8)), page, take_tag(source));
    end
    return 1'b1;
  endfunction

  // Queues are chosen with if, never with case or an array index. Verilator 5.046 evaluates the
  // queue methods of every case branch, and loses items of an array of queues.
  function automatic int queue_size(int source);
    if (source == LINK0) return queue_link0.size();
    if (source == LINK1) return queue_link1.size();
    return queue_hub.size();
  endfunction

  function automatic logic [127:0] queue_pop(int source);
    if (source == LINK0) return queue_link0.pop_front();
    if (source == LINK1) return queue_link1.pop_front();
    return queue_hub.pop_front();
  endfunction

  function automatic void queue_push(int source, logic [127:0] item);
    if (source == LINK0) queue_link0.push_back(item);
    else if (source == LINK1) queue_link1.push_back(item);
    else queue_hub.push_back(item);
  endfunction

  function automatic bit next_item(int source, output logic [127:0] item);
    item = '0;
    if (gen_mode[source] == GEN_RANDOM) return gen_random(source, item);
    if (gen_mode[source] == GEN_STREAM) begin
      if (chance(gen_idle_pct[source])) return 1'b0;
      return gen_stream(source, item);
    end
    if (queue_size(source) == 0) return 1'b0;
    item = queue_pop(source);
    return 1'b1;
  endfunction

  // ACKNOWLEDGMENTS
  function automatic bit ack_held(logic [31:0] page);
    return ack_hold_page.exists(page);
  endfunction

  function automatic bit next_ack(output logic [47:0] data);
    int pick = -1;
    int seen = 0;
    data = '0;
    if (ack_inject.size() > 0) begin
      data = ack_inject.pop_front();
      return 1'b1;
    end
    if (ack_stream > 0) begin
      ack_stream--;
      data = ack_stream_data;
      return 1'b1;
    end
    foreach (ack_pending[i]) begin
      if (ack_pending[i].due <= cycle && !ack_held(ack_pending[i].data[31:0])) begin
        seen++;
        if (pick < 0 || (ack_shuffle && rnd(seen) == 0)) pick = i;
        if (!ack_shuffle) break;
      end
    end
    if (pick < 0) return 1'b0;
    data = ack_pending[pick].data;
    ack_pending.delete(pick);
    return 1'b1;
  endfunction

  function automatic void schedule_ack(logic [95:0] inv);
    ack_item_t a;
    a.data = {4'h0, inv[43:0]};
    if (junk_bits) a.data[47:44] = 4'(rnd32());
    a.due = cycle + ack_delay_min + rnd(ack_delay_max - ack_delay_min + 1);
    ack_pending.push_back(a);
  endfunction

  // RESET FLUSH
  function automatic void core_flush();
    model.core_reset();
    intent[0].delete();
    intent[1].delete();
    replica_log.delete();
    relock();
    core_init = 1'b0;
  endfunction

  // CORE SIDE MONITOR AND DRIVERS
  logic         src_valid_now [4] = '{4{1'b0}};
  logic         src_ready_now [4] = '{4{1'b0}};
  logic         snk_valid_now [4] = '{4{1'b0}};
  logic         snk_ready_now [4] = '{4{1'b0}};
  logic [95:0]  snk_data_now [4] = '{4{96'h0}};

  function automatic void sample_ports();
    src_valid_now[LINK0] = link_req0_valid;
    src_valid_now[LINK1] = link_req1_valid;
    src_valid_now[HUB] = hub_notice_valid;
    src_valid_now[ACK] = link_ack_valid;
    src_ready_now[LINK0] = link_req0_ready;
    src_ready_now[LINK1] = link_req1_ready;
    src_ready_now[HUB] = hub_notice_ready;
    src_ready_now[ACK] = link_ack_ready;
    snk_valid_now[RSP0] = link_rsp0_valid;
    snk_valid_now[RSP1] = link_rsp1_valid;
    snk_valid_now[INV] = link_inv_valid;
    snk_valid_now[REL] = hub_release_valid;
    snk_ready_now[RSP0] = link_rsp0_ready;
    snk_ready_now[RSP1] = link_rsp1_ready;
    snk_ready_now[INV] = link_inv_ready;
    snk_ready_now[REL] = hub_release_ready;
    snk_data_now[RSP0] = link_rsp0_data;
    snk_data_now[RSP1] = link_rsp1_data;
    snk_data_now[INV] = link_inv_data;
    snk_data_now[REL] = {32'h0, hub_release_data};
  endfunction

  function automatic string sink_name(int k);
    case (k)
      RSP0: return "link_rsp0";
      RSP1: return "link_rsp1";
      INV: return "link_inv";
      default: return "hub_release";
    endcase
  endfunction

  function automatic string source_name(int k);
    case (k)
      LINK0: return "link_req0";
      LINK1: return "link_req1";
      HUB: return "hub_notice";
      default: return "link_ack";
    endcase
  endfunction

  // Port rules: valid and data held until ready, one-hot peer mask, nothing moves in reset.
  function automatic void check_protocol();
    bit in_reset = (reset_edges >= 2);
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(snk_valid_now[k])) fail($sformatf("%s_valid is unknown", sink_name(k)));
      if ($isunknown(src_ready_now[k])) fail($sformatf("%s_ready is unknown", source_name(k)));
      if (in_reset) begin
        if (snk_valid_now[k] === 1'b1) fail($sformatf("%s_valid high during core reset", sink_name(k)));
        if (src_ready_now[k] === 1'b1) fail($sformatf("%s_ready high during core reset", source_name(k)));
      end else if (reset_edges == 0 && prev_valid[k] && !prev_ready[k]) begin
        if (snk_valid_now[k] !== 1'b1) begin
          fail($sformatf("%s_valid dropped before ready", sink_name(k)));
        end else if (snk_data_now[k] !== prev_data[k]) begin
          fail($sformatf("%s_data changed before ready: %h to %h", sink_name(k), prev_data[k], snk_data_now[k]));
        end
      end
    end
    if (out_of_reset && rst_n && reset_edges == 0) begin
      for (int k = 0; k < 4; k++) begin
        if (snk_valid_now[k] !== valid_before_ready[k]) fail($sformatf("%s_valid changed with ready", sink_name(k)));
      end
    end
    if (rst_n && reset_edges == 0 && !core_init) begin
      for (int k = 0; k < 4; k++) begin
        if (snk_valid_now[k] === 1'b1) fail($sformatf("%s_valid high before initialisation", sink_name(k)));
      end
    end
    if (snk_valid_now[INV] === 1'b1 && !in_reset) begin
      if (link_inv_peer_mask !== (8'h01 << link_inv_data[41:39])) begin
        fail($sformatf("link_inv_peer_mask %b with peer %0d", link_inv_peer_mask, link_inv_data[41:39]));
      end
    end
    if (rst_n && reset_edges == 0 && !core_init && cycle < release_edge + 256) begin
      for (int k = 0; k < 4; k++) begin
        if (src_ready_now[k] === 1'b1) fail($sformatf("%s_ready high %0d edges after reset, before the sweep can end",
                                                       source_name(k), cycle - release_edge));
      end
    end
    if (core_init && reset_edges == 0 && link_ack_ready !== 1'b1) fail("link_ack_ready low after initialisation");
  endfunction

  // An invalidation must not be offered while an older REPLICA, REPLICA_GRANT or WRITE_DONE of its
  // slice is still waiting. An older READ_HOME or ERROR may be overtaken. A response that first
  // shows at this edge is visible since this edge: visible_since is brought up to date only after
  // the checks of the edge.
  function automatic void check_grant_order();
    logic [31:0] page = link_inv_data[31:0];
    longint accepted = model.head_accepted(page);
    longint since;
    if (accepted < 0) return;
    for (int k = 0; k < 2; k++) begin
      since = (!prev_valid[k] || prev_ready[k]) ? cycle : visible_since[k];
      if (snk_valid_now[k] === 1'b1 && snk_data_now[k][34:32] == page[2:0] && since <= accepted &&
          snk_data_now[k][3:0] inside {RSP_REPLICA, RSP_REPLICA_GRANT, RSP_WRITE_DONE}) begin
        fail($sformatf("link_inv: page %h peer %0d offered while link_rsp%0d still holds %h, offered before the write",
                       page, link_inv_data[41:39], k, snk_data_now[k]));
      end
    end
  endfunction

  function automatic string code_list(logic [15:0] codes);
    string text = "";
    for (int c = 0; c < 16; c++) begin
      if (codes[c]) text = (text == "") ? $sformatf("%0d", c) : $sformatf("%s or %0d", text, c);
    end
    return text;
  endfunction

  function automatic void check_intent(rre_request r, logic [3:0] code);
    if (r == null || r.from_hub) return;
    if (intent[r.port].exists(r.tag)) begin
      if (!intent[r.port][r.tag][code]) begin
        fail($sformatf("link_rsp%0d: page %h peer %0d got code %0d, the test expects %s",
                       r.port, r.page, r.peer, code, code_list(intent[r.port][r.tag])));
      end
      intent[r.port].delete(r.tag);
    end
  endfunction

  // A REPLICA must not complete while a REPLICA_GRANT of its page to its peer, for a request accepted
  // before its own, is still outstanding. A handshake in the same edge counts as too late, because the
  // link layer cannot order the two ports within an edge.
  function automatic void check_replica_order(rre_request g);
    foreach (replica_log[i]) begin
      if (replica_log[i].page == g.page && replica_log[i].peer == g.peer && replica_log[i].accepted > g.accepted) begin
        fail($sformatf("link_rsp%0d: REPLICA_GRANT of page %h to peer %0d, accepted at edge %0d, completed at edge %0d after the REPLICA for a read accepted at edge %0d completed at edge %0d",
                       g.port, g.page, g.peer, g.accepted, cycle, replica_log[i].accepted, replica_log[i].edge_at));
      end
    end
  endfunction

  // Records older than every open request can no longer meet an earlier grant.
  function automatic void prune_replica_log();
    longint oldest = cycle;
    for (int port = 0; port < 2; port++) begin
      rre_request open_requests [logic [15:0]] = model.link_open[port];
      foreach (open_requests[tag]) if (open_requests[tag].accepted < oldest) oldest = open_requests[tag].accepted;
    end
    for (int i = replica_log.size() - 1; i >= 0; i--) if (replica_log[i].accepted <= oldest) replica_log.delete(i);
  endfunction

  function automatic void log_event(ref event_rec_t log_queue[$], input logic [31:0] page, input int source, input logic [3:0] code,
                                    input logic [15:0] tag);
    event_rec_t e;
    if (!logging) return;
    e.page = page;
    e.source = 2'(source);
    e.edge_at = cycle;
    e.code = code;
    e.tag = tag;
    log_queue.push_back(e);
  endfunction

  function automatic void observe_core();
    rre_request r;
    rre_request granted [$];
    for (int k = 0; k < 2; k++) model.note_offer(k, snk_valid_now[k] === 1'b1, snk_ready_now[k] === 1'b1, snk_data_now[k]);
    for (int source = 0; source < 3; source++) begin
      if (src_busy[source] && src_ready_now[source] === 1'b1) begin
        last_progress = cycle;
        last_accept_edge[source] = cycle;
        if (source == HUB) begin
          r = model.accept_hub(src_item[source][63:0], cycle);
          if (edge_logging) hub_accept_edges.push_back(cycle);
        end else begin
          r = model.accept_link(source, src_item[source], cycle);
          if (r.kind == KIND_UNKNOWN) unknown_accepts++;
          if (counting) link_accepts++;
          if (edge_logging) link_accept_edges.push_back(cycle);
        end
        if (trace) $display("%0d accept %s %h", cycle, source_name(source), src_item[source]);
        src_busy[source] = 1'b0;
      end
    end
    if (snk_valid_now[INV] === 1'b1) check_grant_order();
    if (snk_valid_now[INV] === 1'b1 && snk_ready_now[INV]) begin
      inv_rec_t i;
      last_progress = cycle;
      if (trace) $display("%0d link_inv %h", cycle, link_inv_data);
      model.observe_inv(link_inv_data, link_inv_peer_mask, cycle);
      schedule_ack(link_inv_data);
      i.page = link_inv_data[31:0];
      i.peer = link_inv_data[41:39];
      i.edge_at = cycle;
      i.data = link_inv_data;
      if (logging) inv_log.push_back(i);
    end
    if (src_busy[ACK] && src_ready_now[ACK] === 1'b1) begin
      last_progress = cycle;
      if (trace) $display("%0d link_ack %h", cycle, src_item[ACK][47:0]);
      void'(model.observe_ack(src_item[ACK][47:0], cycle));
      src_busy[ACK] = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      if (snk_valid_now[k] === 1'b1 && snk_ready_now[k]) begin
        last_progress = cycle;
        if (trace) $display("%0d link_rsp%0d %h", cycle, k, snk_data_now[k]);
        r = model.observe_response(k, snk_data_now[k], cycle);
        check_intent(r, snk_data_now[k][3:0]);
        unlock(r);
        log_event(done_log, snk_data_now[k][63:32], k, snk_data_now[k][3:0], snk_data_now[k][31:16]);
        if (r != null && r.kind == KIND_READ && snk_data_now[k][3:0] == RSP_REPLICA) begin
          replica_log.push_back('{page: r.page, peer: r.peer, accepted: r.accepted, edge_at: cycle});
        end
        if (r != null && r.kind == KIND_READ && snk_data_now[k][3:0] == RSP_REPLICA_GRANT) granted.push_back(r);
      end
    end
    foreach (granted[i]) check_replica_order(granted[i]);
    if (replica_log.size() > 256) prune_replica_log();
    if (snk_valid_now[REL] === 1'b1 && snk_ready_now[REL]) begin
      last_progress = cycle;
      if (trace) $display("%0d hub_release %h", cycle, hub_release_data);
      r = model.observe_release(hub_release_data, cycle);
      unlock(r);
      log_event(done_log, hub_release_data[31:0], HUB, 4'h0, hub_release_data[63:48]);
    end
    model.end_of_edge();
  endfunction

  function automatic void remember_sinks();
    for (int k = 0; k < 4; k++) begin
      if (k < 2 && snk_valid_now[k] === 1'b1 && (!prev_valid[k] || prev_ready[k])) visible_since[k] = cycle;
      prev_valid[k] = (snk_valid_now[k] === 1'b1);
      prev_ready[k] = (snk_ready_now[k] === 1'b1);
      prev_data[k] = snk_data_now[k];
    end
  endfunction

  function automatic logic next_ready(int k);
    if (ready_mode[k] == READY_LOW) return 1'b0;
    if (ready_mode[k] == READY_RANDOM) return chance(ready_pct[k]);
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.now = cycle;
    sample_ports();
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      release_edge = cycle;
    end
    if (reset_edges == 2) judge = 1'b1;
    if (judge) begin
      check_protocol();
      if (reset_edges < 2) observe_core();
      if (reset_edges == 1) core_flush();
      if (rst_n && !core_init && (src_ready_now[LINK0] === 1'b1 || src_ready_now[LINK1] === 1'b1 ||
                                  src_ready_now[HUB] === 1'b1)) begin
        core_init = 1'b1;
      end
      if (rst_n && core_init && cycle - last_progress > 6000 &&
          (model.outstanding() > 0 || ack_pending.size() > 0)) begin
        fail($sformatf("no progress for 6000 edges with %0d requests outstanding", model.outstanding()));
        last_progress = cycle;
      end
    end
    remember_sinks();

    for (int source = 0; source < 3; source++) begin
      if (!src_busy[source]) begin
        logic [127:0] item;
        if (next_item(source, item)) begin
          src_busy[source] = 1'b1;
          src_item[source] = item;
        end
      end
    end
    if (!src_busy[ACK] && judge) begin
      logic [47:0] data;
      if (next_ack(data)) begin
        src_busy[ACK] = 1'b1;
        src_item[ACK] = {80'h0, data};
      end
    end
    for (int k = 0; k < 4; k++) ready_next[k] = next_ready(k);
  end

  // Inputs change on the falling edge, clear of every edge the design's gated clocks see. The
  // ready inputs follow a quarter period later, so that an output valid that follows ready shows.
  always @(negedge clk) begin
    link_req0_valid = src_busy[LINK0];
    link_req0_data = src_item[LINK0];
    link_req1_valid = src_busy[LINK1];
    link_req1_data = src_item[LINK1];
    hub_notice_valid = src_busy[HUB];
    hub_notice_data = src_item[HUB][63:0];
    link_ack_valid = src_busy[ACK];
    link_ack_data = src_item[ACK][47:0];
    #(period_ns * 0.25 * 1ns);
    valid_before_ready[RSP0] = link_rsp0_valid;
    valid_before_ready[RSP1] = link_rsp1_valid;
    valid_before_ready[INV] = link_inv_valid;
    valid_before_ready[REL] = hub_release_valid;
    out_of_reset = rst_n;
    link_rsp0_ready = ready_next[RSP0];
    link_rsp1_ready = ready_next[RSP1];
    link_inv_ready = ready_next[INV];
    hub_release_ready = ready_next[REL];
  end

  // RING SIDE MONITOR AND DRIVER
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges = ring_reset_edges + 1;
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_reset_edges == 2) ring_judge = 1'b1;
    if (ring_judge) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if ($isunknown(ring_in_ready)) fail("ring_in_ready is unknown");
      if (ring_reset_edges >= 2) begin
        if (ring_in_ready === 1'b1) fail("ring_in_ready high during ring reset");
        if (ring_out_valid === 1'b1) fail("ring_out_valid high during ring reset");
      end else if (ring_reset_edges == 0) begin
        if (ring_prev_valid && !ring_prev_ready) begin
          if (ring_out_valid !== 1'b1) fail("ring_out_valid dropped before ready");
          else if (ring_out_data !== ring_prev_data) fail("ring_out_data changed before ready");
        end
        if (ring_out_valid === 1'b1 && ring_out_ready) ring_rx.push_back(ring_out_data);
        if (ring_tx_busy && ring_in_ready === 1'b1) ring_tx_busy = 1'b0;
      end
      if (ring_reset_edges == 1) begin
        ring_rx.delete();
        ring_tx.delete();
        ring_tx_busy = 1'b0;
      end
    end
    ring_prev_valid = (ring_out_valid === 1'b1) && ring_reset_edges == 0;
    ring_prev_ready = ring_out_ready;
    ring_prev_data = ring_out_data;
    if (!ring_tx_busy && ring_tx.size() > 0) begin
      ring_tx_busy = 1'b1;
      ring_tx_flit = ring_tx.pop_front();
    end
    ring_ready_next = chance(ring_ready_pct);
  end

  always @(negedge ring_clk) begin
    ring_in_valid = ring_tx_busy;
    ring_in_data = ring_tx_flit;
    ring_out_ready = ring_ready_next;
  end

  function automatic void dump_outstanding();
    for (int port = 0; port < 2; port++) begin
      rre_request open_requests [logic [15:0]] = model.link_open[port];
      foreach (open_requests[tag]) begin
        rre_request r = open_requests[tag];
        $display("  link %0d tag %h opcode %0d peer %0d page %h accepted %0d", port, tag, r.opcode, r.peer, r.page,
                 r.accepted);
      end
    end
    foreach (model.hub_open[tag]) begin
      $display("  hub tag %h page %h accepted %0d", tag, model.hub_open[tag].page, model.hub_open[tag].accepted);
    end
  endfunction

  // DIRECTED REQUESTS
  function automatic void send_link(int port, logic [3:0] opcode, logic [2:0] peer, logic [31:0] page, int expect_code = -1,
                                    int also_code = -1);
    logic [15:0] tag = take_tag(port);
    queue_push(port, link_header(opcode, peer, page, tag));
    if (expect_code >= 0) intent[port][tag] = 16'(1) << expect_code;
    if (also_code >= 0) intent[port][tag][also_code] = 1'b1;
  endfunction

  function automatic void send_read(int port, logic [2:0] peer, logic [31:0] page, int expect_code = -1, int also_code = -1);
    send_link(port, OP_READ, peer, page, expect_code, also_code);
  endfunction

  function automatic void send_write(int port, logic [2:0] peer, logic [31:0] page);
    send_link(port, 4'(OP_WRITE + rnd(3)), peer, page, RSP_WRITE_DONE);
  endfunction

  function automatic void send_hub(logic [31:0] page);
    queue_push(HUB, {64'h0, hub_header(page, take_tag(HUB))});
  endfunction

  // Test sequences live in a class, so that each is compiled once instead of at every call.
  class bench_tests;

    int page_seq = 1;
    int spaced_cases = 0;

    // STEPPING AND WAITING
    task automatic step(int n);
      repeat (n) @(negedge clk);
    endtask

    task automatic ring_step(int n);
      repeat (n) @(negedge ring_clk);
    endtask

    task automatic wait_init();
      int waited = 0;
      while (!core_init) begin
        step(1);
        waited++;
        if (waited > 4000) begin
          fail("ports not ready 4000 edges after reset");
          finish_run();
        end
      end
      step(2);
    endtask

    function automatic bit sources_idle();
      for (int source = 0; source < 3; source++) begin
        if (src_busy[source] || queue_size(source) > 0) return 1'b0;
        if (gen_mode[source] != GEN_QUEUE) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic bit all_quiet();
      return sources_idle() && model.outstanding() == 0 && ack_pending.size() == 0 && ack_inject.size() == 0 &&
             !src_busy[ACK] && ack_stream == 0;
    endfunction

    task automatic stop_traffic();
      for (int source = 0; source < 3; source++) gen_mode[source] = GEN_QUEUE;
    endtask

    task automatic quiet(int limit = 20000);
      int waited = 0;
      while (!all_quiet()) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("not quiet after %0d edges: %0d requests outstanding, %0d acknowledgments waiting",
                         limit, model.outstanding(), ack_pending.size()));
          dump_outstanding();
          finish_run();
        end
      end
      step(6);
    endtask

    function automatic void sinks(int mode, int percent = 100);
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = mode;
        ready_pct[k] = percent;
      end
    endfunction

    function automatic logic [31:0] fresh_page(int s = -1);
      int slice = (s < 0) ? rnd(8) : s;
      page_seq++;
      return make_page(slice, rnd(256), 21'h100000 + page_seq);
    endfunction

    function automatic logic [31:0] fresh_in_set(logic [31:0] anchor);
      page_seq++;
      return {21'h100000 + 21'(page_seq), anchor[10:0]};
    endfunction

    // With THRESHOLD at 1, a first read of an unwritten page grants a replica.
    task automatic make_shared(logic [31:0] page, logic [7:0] peers);
      for (int p = 0; p < 8; p++) begin
        if (peers[p]) send_read(rnd(2), 3'(p), page, RSP_REPLICA_GRANT);
      end
      quiet();
    endtask

    function automatic int inv_count(logic [31:0] page);
      int n = 0;
      foreach (inv_log[i]) if (inv_log[i].page == page) n++;
      return n;
    endfunction

    function automatic longint inv_edge(logic [31:0] page, int peer);
      foreach (inv_log[i]) if (inv_log[i].page == page && (peer < 0 || inv_log[i].peer == peer)) return inv_log[i].edge_at;
      return -1;
    endfunction

    function automatic logic [47:0] ack_of(logic [31:0] page, int peer);
      for (int i = inv_log.size() - 1; i >= 0; i--) begin
        if (inv_log[i].page == page && inv_log[i].peer == peer) return {4'h0, inv_log[i].data[43:0]};
      end
      fail($sformatf("bench: no invalidation of page %h peer %0d to acknowledge", page, peer));
      return '0;
    endfunction

    function automatic int done_count(logic [31:0] page);
      int n = 0;
      foreach (done_log[i]) if (done_log[i].page == page) n++;
      return n;
    endfunction

    function automatic longint done_edge(logic [31:0] page, int source);
      foreach (done_log[i]) if (done_log[i].page == page && done_log[i].source == source) return done_log[i].edge_at;
      return -1;
    endfunction

    task automatic wait_inv(logic [31:0] page, int peer, int limit = 2000);
      int waited = 0;
      while (inv_edge(page, peer) < 0) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no invalidation of page %h peer %0d within %0d edges", page, peer, limit));
          return;
        end
      end
    endtask

    function automatic void drop_acks(logic [31:0] page);
      for (int i = ack_pending.size() - 1; i >= 0; i--) begin
        if (ack_pending[i].data[31:0] == page) ack_pending.delete(i);
      end
    endfunction

    function automatic void clear_logs();
      inv_log.delete();
      done_log.delete();
    endfunction

    // PAGES IN UNUSED SETS
    // Directed sequences that count on filter replacement or a free directory way take a set that
    // the reference model shows empty, and claim it so that no later page shares it.
    bit claimed [int];

    function automatic bit set_empty(int s, int set);
      if (claimed.exists(s * 256 + set)) return 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (model.filter[s][set][w].valid || model.dir[s][set][w].state != DIR_INVALID) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic logic [31:0] page_in_empty_set(int s);
      int set = rnd(256);
      for (int tries = 0; tries < 256 && !set_empty(s, set); tries++) set = (set + 1) % 256;
      if (!set_empty(s, set)) fail($sformatf("bench: slice %0d has no unused set left", s));
      claimed[s * 256 + set] = 1'b1;
      page_seq++;
      return make_page(s, set, 21'h100000 + page_seq);
    endfunction

    // WAITING ON PARTS OF THE TRAFFIC
    task automatic wait_answered(int port, int limit);
      int waited = 0;
      while (model.link_open[port].num() > 0 || queue_size(port) > 0 || src_busy[port]) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d requests on link_req%0d not answered within %0d edges", model.link_open[port].num(), port, limit));
          return;
        end
      end
    endtask

    task automatic wait_done(logic [31:0] page, int count, int limit);
      int waited = 0;
      while (done_count(page) < count) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("page %h completed %0d of %0d requests within %0d edges", page, done_count(page), count, limit));
          return;
        end
      end
    endtask

    // Collapses held open by their acknowledgments have all sent their invalidations once none has
    // come for 300 edges.
    task automatic wait_invalidations_settle();
      int quiet_edges = 0;
      int waited = 0;
      int seen = inv_log.size();
      while (quiet_edges < 300 && waited < 5000) begin
        step(1);
        waited++;
        quiet_edges = (inv_log.size() == seen) ? quiet_edges + 1 : 0;
        seen = inv_log.size();
      end
    endtask

    task automatic wait_sources(int limit);
      int waited = 0;
      while (!sources_idle()) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("requests still offered after %0d edges", limit));
          return;
        end
      end
    endtask

    // The aging sweep visits one set per lookup slot at an interval of 1, so three passes over 256 sets
    // bring every written age back to 0 within about 1,540 edges of an idle slice.
    task automatic sweep_ages();
      reg_write(REG_AGE_INTERVAL, 16'd1);
      step(1700);
      reg_write(REG_AGE_INTERVAL, 16'd0);
    endtask

    // RING ACCESS
    task automatic ring_packet(logic [15:0] header, logic [15:0] data, output logic [15:0] out_header,
                               output logic [15:0] out_data);
      ring_tx.push_back(header);
      ring_tx.push_back(data);
      ring_packet_wait(out_header, out_data);
    endtask

    task automatic ring_packet_wait(output logic [15:0] out_header, output logic [15:0] out_data);
      int waited = 0;
      while (ring_rx.size() < 2 && waited < 500) begin
        ring_step(1);
        waited++;
      end
      if (ring_rx.size() < 2) begin
        fail("ring: no packet out within 500 ring cycles");
        out_header = '0;
        out_data = '0;
      end else begin
        out_header = ring_rx.pop_front();
        out_data = ring_rx.pop_front();
      end
    endtask

    task automatic reg_access(bit write, logic [7:0] addr, logic [15:0] data, output bit ok, output logic [15:0] value);
      logic [15:0] header = {4'h0, write, 1'b0, 2'b00, addr};
      logic [15:0] out_header;
      ring_packet(header, data, out_header, value);
      if (out_header[15:12] != 4'h0 || out_header[11] != write || out_header[10] != 1'b1 || out_header[7:0] != addr ||
          out_header[9:8] > 2'd1) begin
        fail($sformatf("ring: response header %h to request %h", out_header, header));
      end
      ok = (out_header[9:8] == 2'd0);
      if (!ok && value != 16'h0000) fail($sformatf("ring: error response to %h carries data %h", header, value));
      if (model.reg_is_core(addr)) core_accesses++;
    endtask

    function automatic logic [11:0] sensor_code_now();
      return sensor_stim_pkg::code;
    endfunction

    function automatic void check_sensor_pins();
      if (sensor_stim_pkg::cfg_seen !== model.sensor_cfg) begin
        fail($sformatf("sensor: cfg pins show %h, SENSOR_CFG holds %h", sensor_stim_pkg::cfg_seen, model.sensor_cfg));
      end
    endfunction

    task automatic reg_check(logic [7:0] addr);
      bit ok;
      logic [15:0] value;
      logic [15:0] expected;
      bit known;
      reg_access(1'b0, addr, 16'h0000, ok, value);
      if (addr == REG_SENSOR_CFG) check_sensor_pins();
      known = model.reg_read(addr, core_init, droop_expected, sensor_code_now(), expected);
      if (!known) begin
        if (ok) fail($sformatf("ring: read of unused address %h answered OK with %h", addr, value));
      end else if (!ok) begin
        fail($sformatf("ring: read of register %h answered ERROR", addr));
      end else if (value !== expected) begin
        fail($sformatf("ring: register %h reads %h, expected %h", addr, value, expected));
      end
    endtask

    // Registers. A write answers the register's value after the access. An acknowledgment dropped or an
    // unknown opcode taken during the access may show in ERROR and STRAY_ACKS behind a clearing write.
    function automatic bit answer_fits(logic [7:0] addr, logic [15:0] value, logic [15:0] expected, int strays, int unknowns);
      logic [15:0] late = {14'h0, unknowns != 0, strays != 0};
      if (value === expected) return 1'b1;
      if (addr == REG_ERROR) return (value & ~(expected | late)) == 16'h0 && (value & expected) == expected;
      if (addr == REG_STRAY_ACKS) return expected == 16'h0 && int'(value) <= strays;
      return 1'b0;
    endfunction

    task automatic reg_write(logic [7:0] addr, logic [15:0] data);
      bit ok;
      logic [15:0] value;
      logic [15:0] expected;
      int strays = model.stray_seen;
      int unknowns = unknown_accepts;
      reg_access(1'b1, addr, data, ok, value);
      model.reg_write(addr, data);
      if (!model.reg_read(addr, core_init, droop_expected, sensor_code_now(), expected)) begin
        fail($sformatf("bench: write to unmapped register %h", addr));
      end else if (!ok) begin
        fail($sformatf("ring: write of %h to register %h answered ERROR", data, addr));
      end else if (!answer_fits(addr, value, expected, model.stray_seen - strays, unknown_accepts - unknowns)) begin
        fail($sformatf("ring: write of %h to register %h answered data %h, expected %h", data, addr, value, expected));
      end
      if (addr == REG_SENSOR_CFG) check_sensor_pins();
    endtask

    task automatic check_core_regs();
      reg_check(REG_THRESHOLD);
      reg_check(REG_AGE_INTERVAL);
      reg_check(REG_DROOP_HOLD);
      reg_check(REG_STATUS);
      reg_check(REG_ERROR);
      reg_check(REG_STRAY_ACKS);
    endtask

    task automatic configure(int threshold, int age_interval);
      reg_write(REG_THRESHOLD, 16'(threshold));
      reg_write(REG_AGE_INTERVAL, 16'(age_interval));
    endtask

    // RESETS
    task automatic read_epoch(bit learn);
      bit ok;
      logic [15:0] value;
      reg_access(1'b0, REG_RESET_EPOCH, 16'h0000, ok, value);
      if (!ok) fail("ring: RESET_EPOCH answered ERROR");
      if (learn) begin
        if (value > 16'd1) fail($sformatf("RESET_EPOCH is %0d after power-on, expected 0 or 1", value));
        model.learn_epoch(value[1:0]);
      end else if (value !== {14'h0, model.ring_epoch}) begin
        fail($sformatf("RESET_EPOCH is %0d, expected %0d", value, model.ring_epoch));
      end
    endtask

    // Both resets fall before the first clock edge, so the asynchronous clears
    // of the reset synchronizers act on a random start before anything is judged.
    task automatic power_on();
      #(0.1ns);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(47.3ns);
      ring_rst_n = 1'b1;
      #(21.9ns);
      rst_n = 1'b1;
      wait_init();
      ring_step(3);
      read_epoch(1'b1);
    endtask

    // The core reset is held for more than three ring periods, at an edge-free moment.
    task automatic core_reset_pulse(int ring_periods, bit ring_traffic);
      bit ok;
      logic [15:0] value;
      logic [15:0] header;
      logic [15:0] data;
      #(period_ns * 0.3 * 1ns);
      rst_n = 1'b0;
      ring_step(4);
      if (ring_traffic) begin
        reg_access(1'b0, REG_THRESHOLD, 16'h0000, ok, value);
        if (ok) fail("ring: THRESHOLD read during core reset answered OK");
        reg_access(1'b1, REG_DROOP_HOLD, 16'h0077, ok, value);
        if (ok) fail("ring: DROOP_HOLD write during core reset answered OK");
        reg_access(1'b0, REG_ID, 16'h0000, ok, value);
        if (!ok || value !== ID_VALUE) fail($sformatf("ring: ID during core reset answered %0d %h", ok, value));
        ring_packet(16'h3812, 16'hBEEF, header, data);
        if (header !== 16'h2812 || data !== 16'hBEEF) fail($sformatf("ring: forwarded packet during core reset came out %h %h", header, data));
      end
      ring_step(ring_periods);
      #(0.71ns);
      rst_n = 1'b1;
    endtask

    task automatic ring_reset_pulse(int ring_periods);
      #(1.3ns);
      ring_rst_n = 1'b0;
      model.ring_reset();
      ring_step(ring_periods);
      #(2.9ns);
      ring_rst_n = 1'b1;
    endtask

    // TEST: WORKLOAD
    task automatic test_workload();
      real rate;
      int window = 3000;
      $display("workload: both link ports every cycle over interleaved pages, goal 1.95 lookups per cycle (R5)");
      power_on();
      logging = 1'b0;
      stream_write_pct = 8;
      gen_mode[LINK0] = GEN_STREAM;
      gen_mode[LINK1] = GEN_STREAM;
      step(300);
      link_accepts = 0;
      counting = 1'b1;
      step(window);
      counting = 1'b0;
      stop_traffic();
      quiet();
      rate = real'(link_accepts) / real'(window);
      $display("FIGURE lookups_per_cycle %0.3f", rate);
      if (rate < 1.95) fail($sformatf("%0d requests in %0d cycles is %0.3f per cycle, below 1.95", link_accepts, window, rate));
    endtask

    // TEST: LATENCY
    task automatic test_latency();
      longint worst [3] = '{3{0}};
      longint worst_all = 0;
      $display("latency: first invalidation of uncontended link and hub writes, limit 12 edges");
      power_on();
      configure(1, 0);
      for (int s = 0; s < 8; s++) begin
        for (int source = 0; source < 3; source++) begin
          for (int skew = 0; skew < 2; skew++) begin
            logic [31:0] page = fresh_page(s);
            logic [2:0] sharer = 3'(rnd(8));
            logic [2:0] writer = sharer + 3'(1 + rnd(7));
            longint latency;
            make_shared(page, 8'h01 << sharer);
            step(skew + rnd(3));
            clear_logs();
            if (source == HUB) send_hub(page);
            else send_write(source, writer, page);
            quiet();
            latency = inv_edge(page, sharer) - last_accept_edge[source];
            if (inv_edge(page, sharer) < 0) begin
              fail($sformatf("latency: no invalidation for page %h", page));
            end else if (latency > worst[source]) begin
              worst[source] = latency;
            end
          end
        end
      end
      $display("latency: worst link_req0 %0d, link_req1 %0d, hub %0d edges", worst[LINK0], worst[LINK1], worst[HUB]);
      for (int source = 0; source < 3; source++) if (worst[source] > worst_all) worst_all = worst[source];
      $display("FIGURE first_inval_cycles %0d", worst_all);
      if (worst_all > 12) fail($sformatf("first invalidation after %0d edges, limit 12", worst_all));

      read_ahead_latency();
    endtask

    // The request ahead is accepted one edge before the write and reaches the slice first, so its
    // READ_HOME or ERROR is issued before the collapse decision. The collapse waits for neither, and
    // in the second pass the response's port is held not ready until the invalidation has completed.
    task automatic read_ahead_latency();
      logic [31:0] shared [2][2][2][3][8];
      logic [2:0] sharer [2][2][2][3][8];
      longint worst [2][2][2][3] = '{default: '{default: '{default: '{default: 0}}}};
      longint worst_kind [2] = '{0, 0};
      longint worst_all = 0;
      string code_name [2] = '{"READ_HOME", "ERROR"};
      logic [3:0] unknown_opcodes [12] = '{4'd0, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
      int opcode_cases [12] = '{default: 0};
      string opcode_counts = "";
      $display("latency: first invalidation of a write accepted one edge after a READ_HOME or ERROR of another page of its slice, limit 12 edges");
      for (int kind = 0; kind < 2; kind++) begin
        for (int held = 0; held < 2; held++) begin
          for (int ahead_port = 0; ahead_port < 2; ahead_port++) begin
            for (int source = 0; source < 3; source++) begin
              for (int s = 0; s < 8; s++) begin
                shared[kind][held][ahead_port][source][s] = fresh_page(s);
                sharer[kind][held][ahead_port][source][s] = 3'(rnd(8));
                send_read(rnd(2), sharer[kind][held][ahead_port][source][s], shared[kind][held][ahead_port][source][s],
                          RSP_REPLICA_GRANT);
              end
            end
          end
        end
      end
      quiet();

      // No read of an unshared page reaches 255, so every read below is answered READ_HOME.
      reg_write(REG_THRESHOLD, 16'd255);
      step(2);
      for (int kind = 0; kind < 2; kind++) begin
        for (int held = 0; held < 2; held++) begin
          for (int ahead_port = 0; ahead_port < 2; ahead_port++) begin
            for (int source = 0; source < 3; source++) begin
              for (int s = 0; s < 8; s++) begin
                logic [31:0] page = shared[kind][held][ahead_port][source][s];
                logic [31:0] other = fresh_page(s);
                logic [2:0] peer = sharer[kind][held][ahead_port][source][s];
                logic [2:0] writer = peer + 3'(1 + rnd(7));
                logic [3:0] opcode = OP_READ;
                logic [3:0] code = RSP_READ_HOME;
                longint ahead_edge = -1;
                longint write_edge = -1;
                longint ready_at = -1;
                longint answer_edge;
                longint inv_at;
                int waited = 0;
                // The opcode index steps by four with held, so that every port and source pairing meets
                // all twelve unknown opcodes, and every held and port pairing meets each of them twice.
                if (kind == 1) begin
                  int opcode_index = (s + 8 * source + 4 * held) % 12;
                  opcode = unknown_opcodes[opcode_index];
                  opcode_cases[opcode_index]++;
                  code = RSP_ERROR;
                end
                clear_logs();
                link_accept_edges.delete();
                hub_accept_edges.delete();
                edge_logging = 1'b1;
                if (held) ready_mode[ahead_port] = READY_LOW;
                send_link(ahead_port, opcode, 3'(rnd(8)), other, code);
                step(1);
                if (source == HUB) send_hub(page);
                else send_write(source, writer, page);

                // A late invalidation shows in the figure, so the wait on a held port ends quietly after 40 edges.
                if (held) begin
                  while (inv_edge(page, peer) < 0 && waited < 40) begin
                    step(1);
                    waited++;
                  end
                  if (inv_edge(page, peer) >= 0 && (snk_valid_now[ahead_port] !== 1'b1 ||
                      snk_data_now[ahead_port][63:32] != other || snk_data_now[ahead_port][3:0] != code)) begin
                    fail($sformatf("latency: %s of page %h not waiting at %s when page %h was invalidated",
                                   code_name[kind], other, sink_name(ahead_port), page));
                  end
                  step(4);
                  if (done_count(other) != 0) fail($sformatf("latency: %s of page %h completed while %s was not ready",
                                                             code_name[kind], other, sink_name(ahead_port)));
                  ready_mode[ahead_port] = READY_ALWAYS;
                  ready_at = cycle;
                end
                quiet();
                edge_logging = 1'b0;

                if (link_accept_edges.size() > 0) ahead_edge = link_accept_edges[0];
                if (source == HUB && hub_accept_edges.size() > 0) write_edge = hub_accept_edges[0];
                if (source != HUB && link_accept_edges.size() > 1) write_edge = link_accept_edges[1];
                answer_edge = done_edge(other, ahead_port);
                inv_at = inv_edge(page, peer);
                if (write_edge - ahead_edge != 1) begin
                  fail($sformatf("latency: opcode %0d on %s at edge %0d and write on %s at edge %0d are not one edge apart",
                                 opcode, source_name(ahead_port), ahead_edge, source_name(source), write_edge));
                end else if (inv_at < 0) begin
                  fail($sformatf("latency: no invalidation of page %h peer %0d", page, peer));
                end else if (inv_at - write_edge > worst[kind][held][ahead_port][source]) begin
                  worst[kind][held][ahead_port][source] = inv_at - write_edge;
                end
                if (done_count(other) != 1 || answer_edge < 0) begin
                  fail($sformatf("latency: %s of page %h completed %0d times, expected once on %s", code_name[kind], other,
                                 done_count(other), sink_name(ahead_port)));
                end else if (held && answer_edge <= ready_at) begin
                  fail($sformatf("latency: %s of page %h completed at edge %0d, before %s was ready again at edge %0d",
                                 code_name[kind], other, answer_edge, sink_name(ahead_port), ready_at));
                end
                if (done_count(page) != 1) fail($sformatf("latency: write to page %h completed %0d times", page, done_count(page)));
              end
            end
          end
        end
      end

      for (int kind = 0; kind < 2; kind++) begin
        for (int held = 0; held < 2; held++) begin
          for (int ahead_port = 0; ahead_port < 2; ahead_port++) begin
            string how = "taken at once";
            if (held) how = "held until the invalidation";
            $display("latency: %s on %s %s, worst write on link_req0 %0d, link_req1 %0d, hub %0d edges", code_name[kind],
                     sink_name(ahead_port), how, worst[kind][held][ahead_port][LINK0], worst[kind][held][ahead_port][LINK1],
                     worst[kind][held][ahead_port][HUB]);
            for (int source = 0; source < 3; source++) begin
              if (worst[kind][held][ahead_port][source] > worst_kind[kind]) worst_kind[kind] = worst[kind][held][ahead_port][source];
            end
          end
        end
        if (worst_kind[kind] > worst_all) worst_all = worst_kind[kind];
      end
      $display("latency: worst first invalidation behind a READ_HOME %0d edges, behind an ERROR %0d edges", worst_kind[0],
               worst_kind[1]);
      $display("FIGURE first_inval_after_read_cycles %0d", worst_all);

      // Cases of each unknown opcode
      foreach (unknown_opcodes[i]) opcode_counts = {opcode_counts, $sformatf(" %0d:%0d", unknown_opcodes[i], opcode_cases[i])};
      $display("latency: ERROR cases by unknown opcode%s", opcode_counts);
      foreach (unknown_opcodes[i]) begin
        if (opcode_cases[i] == 0) fail($sformatf("latency: unknown opcode %0d had no ERROR case", unknown_opcodes[i]));
      end
      if (worst_kind[0] > 12) fail($sformatf("latency: first invalidation behind a READ_HOME after %0d edges, limit 12", worst_kind[0]));
      if (worst_kind[1] > 12) fail($sformatf("latency: first invalidation behind an ERROR after %0d edges, limit 12", worst_kind[1]));
      reg_write(REG_THRESHOLD, 16'd1);
    endtask

    // TEST: DROOP
    task automatic test_droop();
      int holds [6] = '{16, 0, 5, 2, 9, 31};
      longint worst = 0;
      $display("droop: link ingress stops within 6 edges of the alarm, hub notices go on, DROOP_HOLD after the fall");
      power_on();
      configure(4, 0);
      stream_write_pct = 0;
      gen_mode[LINK0] = GEN_STREAM;
      gen_mode[LINK1] = GEN_STREAM;
      gen_mode[HUB] = GEN_STREAM;
      gen_idle_pct[HUB] = 0;
      for (int trial = 0; trial < 6; trial++) begin
        longint rise;
        longint fall;
        longint last = 0;
        longint first_after = -1;
        int hub_during = 0;
        int high_edges = (trial == 0) ? 400 : 40 + rnd(30);
        if (holds[trial] != int'(model.droop_hold)) reg_write(REG_DROOP_HOLD, 16'(holds[trial]));
        step(30 + rnd(20));
        link_accept_edges.delete();
        hub_accept_edges.delete();
        edge_logging = 1'b1;
        #(period_ns * (0.05 + 0.9 * (real'(rnd(1000)) + 0.37) / 1000.0) * 1ns);
        sensor_stim_pkg::droop_alarm = 1'b1;
        rise = cycle;
        if (trial == 0) begin
          step(20);
          droop_expected = 1'b1;
          reg_check(REG_STATUS);
        end
        while (cycle < rise + high_edges) step(1);
        #(period_ns * (0.05 + 0.9 * (real'(rnd(1000)) + 0.37) / 1000.0) * 1ns);
        sensor_stim_pkg::droop_alarm = 1'b0;
        fall = cycle;
        step(holds[trial] + 40);
        edge_logging = 1'b0;
        droop_expected = 1'b0;
        foreach (link_accept_edges[i]) begin
          if (link_accept_edges[i] > rise && link_accept_edges[i] <= fall) last = link_accept_edges[i] - rise;
          if (link_accept_edges[i] > fall && first_after < 0) first_after = link_accept_edges[i] - fall;
        end
        foreach (hub_accept_edges[i]) if (hub_accept_edges[i] > rise + 6 && hub_accept_edges[i] <= fall) hub_during++;
        $display("droop: trial %0d hold %0d: last link request %0d edges after the rise, first %0d edges after the fall, %0d hub notices in the stall",
                 trial, holds[trial], last, first_after, hub_during);
        if (last > worst) worst = last;
        if (hub_during < (high_edges - 6) / 4) fail($sformatf("droop: only %0d hub notices accepted during the stall", hub_during));
        if (first_after < 0) fail("droop: link ingress never resumed");
        else if (first_after <= holds[trial] || first_after > holds[trial] + 8) begin
          fail($sformatf("droop: link ingress resumed %0d edges after the fall with DROOP_HOLD %0d", first_after, holds[trial]));
        end
      end
      stop_traffic();
      quiet();
      reg_check(REG_STATUS);
      $display("FIGURE droop_stall_cycles %0d", worst);
      if (worst > 6) fail($sformatf("link request accepted %0d edges after the alarm rose, limit 6", worst));
      droop_hold_across_core_reset();
    endtask

    // A core reset returns the stall to reset, the DROOP_HOLD cycles that remain included. The alarm
    // falls with DROOP_HOLD 255, and the core reset comes while STATUS still shows the stall. From the
    // release until the slices are initialized, no STATUS read may show it, since the alarm stays low.
    task automatic droop_hold_across_core_reset();
      bit ok;
      logic [15:0] value;
      longint fall;
      longint release_at;
      int reads = 0;
      $display("droop: a core reset during the DROOP_HOLD cycles ends the stall");
      reg_write(REG_DROOP_HOLD, 16'd255);
      sensor_stim_pkg::droop_alarm = 1'b1;
      step(20);
      sensor_stim_pkg::droop_alarm = 1'b0;
      fall = cycle;
      step(4);
      droop_expected = 1'b1;
      reg_check(REG_STATUS);
      droop_expected = 1'b0;
      if (cycle - fall > 200) fail($sformatf("droop: STATUS read took until %0d edges after the fall", cycle - fall));
      core_reset_pulse(3, 1'b0);
      release_at = cycle;
      while (!core_init && cycle < release_at + 400) begin
        reg_access(1'b0, REG_STATUS, 16'h0, ok, value);
        if (ok) begin
          reads++;
          if (value[1]) fail($sformatf("droop: STATUS %h shows the stall %0d edges after the core reset, with the alarm low",
                                       value, cycle - release_at));
        end
      end
      $display("droop: %0d STATUS reads answered in the %0d edges after the core reset", reads, cycle - release_at);
      if (reads == 0) fail("droop: no STATUS read answered in the 400 edges after the core reset");
      wait_init();
      quiet();
      check_core_regs();
    endtask

    // TEST: ORDERING
    task automatic ordering_case(int first, int second, int third, int gap1, int gap2, logic [7:0] sharers);
      logic [31:0] page = fresh_page();
      int order [3] = '{first, second, third};
      int gaps [3] = '{0, gap1, gap2};
      logic [2:0] writers [2] = '{3'd1, 3'd2};
      if (sharers != 8'h00) make_shared(page, sharers);
      clear_logs();
      for (int i = 0; i < 3; i++) begin
        if (order[i] < 0) continue;
        step(gaps[i]);
        if (order[i] == HUB) send_hub(page);
        else send_write(order[i], writers[order[i]], page);
      end
      quiet();
      if (last_accept_edge[second] - last_accept_edge[first] == gap1 &&
          (third < 0 || last_accept_edge[third] - last_accept_edge[second] == gap2)) begin
        spaced_cases++;
      end
    endtask

    task automatic test_ordering();
      logic [7:0] sharer_sets [4] = '{8'h00, 8'h80, 8'h82, 8'h04};
      int cases = 0;
      $display("ordering: same-page writes from link 0, link 1 and hub 0 to 2 cycles apart (R6)");
      power_on();
      configure(1, 0);
      sinks(READY_RANDOM, 70);
      for (int a = 0; a < 3; a++) begin
        for (int b = 0; b < 3; b++) begin
          if (a == b) continue;
          for (int gap = 0; gap < 3; gap++) begin
            ordering_case(a, b, -1, gap, 0, sharer_sets[cases % 4]);
            cases++;
            ordering_case(a, b, 3 - a - b, gap, gap, sharer_sets[cases % 4]);
            cases++;
            ordering_case(a, b, 3 - a - b, gap, 2 - gap, sharer_sets[cases % 4]);
            cases++;
          end
        end
      end
      $display("ordering: %0d same-page cases, %0d accepted exactly at the intended spacing", cases, spaced_cases);

      $display("ordering: completion order with a response port held not ready (S5)");
      for (int held = 0; held < 2; held++) begin
        for (int shared = 0; shared < 2; shared++) begin
          logic [31:0] page = fresh_page();
          int other = 1 - held;
          if (shared) make_shared(page, 8'h08);
          clear_logs();
          ready_mode[held] = READY_LOW;
          send_write(held, 3'd1, page);
          step(3);
          send_write(other, 3'd2, page);
          step(3);
          send_hub(page);
          step(150);
          if (done_count(page) != 0) fail($sformatf("ordering: page %h had a write complete behind a held WRITE_DONE", page));
          if (!snk_valid_now[held]) fail($sformatf("ordering: link_rsp%0d shows no WRITE_DONE while held", held));
          ready_mode[held] = READY_RANDOM;
          quiet();
          if (!(done_edge(page, held) < done_edge(page, other) && done_edge(page, other) < done_edge(page, HUB))) begin
            fail($sformatf("ordering: page %h completed at %0d, %0d, %0d, expected in acceptance order",
                           page, done_edge(page, held), done_edge(page, other), done_edge(page, HUB)));
          end
        end
      end

      $display("ordering: a write stuck behind a full slice against a later write on the other port (S4)");
      for (int variant = 0; variant < 2; variant++) begin
        int s = rnd(8);
        logic [31:0] fill [40];
        logic [31:0] page = fresh_page(s);
        int early = variant;
        int late = 1 - variant;
        for (int i = 0; i < 40; i++) begin
          fill[i] = make_page(s, (i * 6 + variant) % 256, 21'h150000 + page_seq + i);
          send_read(i % 2, 3'd7, fill[i], RSP_REPLICA_GRANT);
          ack_hold_page[fill[i]] = 1'b1;
        end
        page_seq += 40;
        quiet();
        clear_logs();
        for (int i = 0; i < 40; i++) send_hub(fill[i]);
        step(200);
        $display("ordering: slice %0d took %0d hub notices, %0d wait at the port", s, model.hub_open.num(),
                 queue_size(HUB) + int'(src_busy[HUB]));
        if (queue_size(HUB) + int'(src_busy[HUB]) == 0) fail("ordering: forty held collapses did not fill the slice");
        send_write(early, 3'd2, page);
        step(12);
        send_write(late, 3'd3, page);
        step(200);
        if (done_count(page) != 0) fail($sformatf("ordering: page %h written while its slice was full", page));
        ack_hold_page.delete();
        quiet();
        if (done_edge(page, early) < 0 || done_edge(page, late) < done_edge(page, early)) begin
          fail($sformatf("ordering: later write on link_req%0d completed at %0d, older one on link_req%0d at %0d",
                         late, done_edge(page, late), early, done_edge(page, early)));
        end
      end
    endtask

    // TEST: FULL PENDING-WRITE TABLE
    function automatic int requests_waiting(int port);
      return model.link_open[port].num() + queue_size(port) + int'(src_busy[port]);
    endfunction

    // Writes to one page go in one at a time with their completions held on link_rsp1 and hub_release.
    // A read of another page of the slice follows each one on link port 0, and the first read that
    // gets no answer shows that the last write took the last entry.
    task automatic fill_table(int s, output int taken);
      logic [31:0] page = page_in_empty_set(s);
      bit stopped = 1'b0;
      $display("full_table: writes to one page of slice %0d with every completion held, until the slice stops taking requests", s);
      taken = 0;
      clear_logs();
      ready_mode[RSP1] = READY_LOW;
      ready_mode[REL] = READY_LOW;
      for (int i = 0; i < 40 && !stopped; i++) begin
        int waited = 0;
        if (i % 2 == 0) send_write(LINK1, 3'(i % 8), page);
        else send_hub(page);
        step(12);
        send_read(LINK0, 3'd5, page_in_empty_set(s), RSP_READ_HOME);
        while (requests_waiting(LINK0) > 0 && waited < 80) begin
          step(1);
          waited++;
        end
        taken++;
        stopped = (requests_waiting(LINK0) > 0);
      end
      if (!stopped) fail($sformatf("full_table: slice %0d took 40 writes to one page with no completion", s));
      $display("full_table: slice %0d stopped taking requests after %0d writes", s, taken);

      $display("full_table: one more write and later requests to slice %0d wait, other slices go on", s);
      send_hub(page);
      for (int i = 1; i < 8; i++) send_read(LINK0, 3'd6, fresh_page((s + i) % 8), RSP_READ_HOME);
      step(150);
      if (requests_waiting(LINK0) != 1) fail($sformatf("full_table: %0d reads on link_req0 waiting, only the one for the full slice should", requests_waiting(LINK0)));
      send_read(LINK0, 3'd6, page_in_empty_set(s), RSP_READ_HOME);
      send_write(LINK1, 3'd3, page);
      step(200);
      if (done_count(page) != 0) fail($sformatf("full_table: page %h completed a write while its first completion was held", page));
      if (requests_waiting(LINK0) != 2) fail("full_table: a read of the full slice was answered while the table was full");
      ready_mode[RSP1] = READY_ALWAYS;
      ready_mode[REL] = READY_ALWAYS;
      quiet();
      if (done_count(page) != taken + 2) fail($sformatf("full_table: page %h completed %0d of %0d writes", page, done_count(page), taken + 2));
    endtask

    task automatic burst_full(int s, int table_size);
      logic [31:0] page = page_in_empty_set(s);
      $display("full_table: %0d back-to-back writes to one page of slice %0d with completions held (RESERVE_IN_FLIGHT)", table_size + 1, s);
      clear_logs();
      ready_mode[RSP1] = READY_LOW;
      ready_mode[REL] = READY_LOW;
      for (int i = 0; i <= table_size; i++) begin
        if (i % 2 == 0) send_write(LINK1, 3'(i % 8), page);
        else send_hub(page);
      end
      wait_sources(300);
      step(50);
      send_read(LINK0, 3'd5, page_in_empty_set(s), RSP_READ_HOME);
      step(150);
      if (done_count(page) != 0 || requests_waiting(LINK0) != 1) fail($sformatf("full_table: slice %0d answered while its table was full", s));
      ready_mode[RSP1] = READY_ALWAYS;
      ready_mode[REL] = READY_ALWAYS;
      quiet();
      if (done_count(page) != table_size + 1) fail($sformatf("full_table: page %h completed %0d of %0d writes", page, done_count(page), table_size + 1));
    endtask

    // A completion frees its own entry alone. Each slice's first write completes on port k, and up to
    // seven writes to other pages complete at once with WRITE_DONE held on another link port. Collapses
    // held open fill the rest of the table, so that over both orders the held writes take every entry.
    task automatic held_round(int k, bit fillers_first, int table_size);
      int held = (k == RSP0) ? RSP1 : RSP0;
      int probe = (k == REL) ? LINK1 : k;
      int writes = (table_size - 1 < 7) ? table_size - 1 : 7;
      int filler_count = fillers_first ? table_size - 1 - writes : 0;
      logic [31:0] first [8];
      logic [31:0] later [8][7];
      logic [31:0] fillers [$];
      string order = fillers_first ? "after" : "before";
      $display("full_table: a completion on %s frees only its own entry, %0d held writes %s it, %0d open collapses (M1)",
               sink_name(k), writes, order, filler_count);
      configure(1, 0);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < filler_count; i++) begin
          logic [31:0] page = page_in_empty_set(s);
          fillers.push_back(page);
          send_read(i % 2, 3'd7, page, RSP_REPLICA_GRANT);
        end
        first[s] = page_in_empty_set(s);
        for (int i = 0; i < writes; i++) later[s][i] = page_in_empty_set(s);
      end
      quiet();
      clear_logs();
      ready_mode[k] = READY_LOW;
      ready_mode[held] = READY_LOW;
      foreach (fillers[i]) begin
        ack_hold_page[fillers[i]] = 1'b1;
        send_hub(fillers[i]);
      end
      foreach (fillers[i]) wait_inv(fillers[i], 7);
      for (int pass = 0; pass < 2; pass++) begin
        bit send_first = ((pass == 0) == fillers_first);
        for (int s = 0; s < 8; s++) begin
          if (!send_first) begin
            for (int i = 0; i < writes; i++) send_write(held, 3'(2 + i % 5), later[s][i]);
          end else if (k == REL) begin
            send_hub(first[s]);
          end else begin
            send_write(k, 3'd1, first[s]);
          end
        end
        wait_sources(1000);
        step(30);
      end

      sweep_ages();
      for (int s = 0; s < 8; s++) begin
        if (done_count(first[s]) != 0) fail($sformatf("full_table: page %h completed while %s was held", first[s], sink_name(k)));
        for (int i = 0; i < writes; i++) begin
          if (done_count(later[s][i]) != 0) fail($sformatf("full_table: page %h completed while %s was held", later[s][i], sink_name(held)));
        end
      end
      ready_mode[k] = READY_ALWAYS;
      for (int s = 0; s < 8; s++) wait_done(first[s], 1, 1000);
      step(20);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < writes; i++) send_read(probe, 3'd3, later[s][i], RSP_READ_HOME);
        send_read(probe, 3'd3, first[s], RSP_REPLICA_GRANT);
      end
      wait_answered(probe, 3000);
      ready_mode[held] = READY_ALWAYS;
      foreach (fillers[i]) ack_hold_page.delete(fillers[i]);
      quiet();
    endtask

    // One collapse held by its acknowledgment and the writes queued behind it on its page fill the
    // slice. The interface gives no depth for the notices that a full slice still buffers, so the
    // notices that follow are one more than the slice's notice queue holds, and the last of them
    // waits in the top's buffer with the other slice's notice accepted behind it.
    task automatic hub_behind_full_slice(int s, int table_size);
      logic [31:0] page = page_in_empty_set(s);
      logic [31:0] second = page_in_empty_set(s);
      logic [31:0] probe = page_in_empty_set(s);
      int t = (s + 1 + rnd(7)) % 8;
      logic [31:0] other = page_in_empty_set(t);
      logic [15:0] page_tags [$];
      logic [15:0] second_tags [$];
      logic [15:0] other_tag;
      int extra = SLICE_HUB_QUEUE + 1;
      longint first_release;
      longint other_release;
      $display("full_table: a hub notice for slice %0d accepted behind %0d notices for full slice %0d waits for its first release (Ordering)",
               t, extra, s);
      configure(1, 0);
      sinks(READY_ALWAYS);
      make_shared(page, 8'h80);
      clear_logs();

      // Fill
      ack_hold_page[page] = 1'b1;
      for (int i = 0; i < table_size; i++) begin
        page_tags.push_back(tag_next[HUB]);
        send_hub(page);
      end
      wait_inv(page, 7);
      wait_sources(1000);
      step(20);
      send_read(LINK0, 3'd5, probe, -1);
      step(100);
      if (requests_waiting(LINK0) != 1) fail($sformatf("full_table: slice %0d answered a read with %0d writes to page %h held", s, table_size, page));

      // Notices for the full slice, then one for slice t
      for (int i = 0; i < extra; i++) begin
        if (i % 2 == 0) begin
          page_tags.push_back(tag_next[HUB]);
          send_hub(page);
        end else begin
          second_tags.push_back(tag_next[HUB]);
          send_hub(second);
        end
      end
      other_tag = tag_next[HUB];
      send_hub(other);
      step(300);
      if (!model.hub_open.exists(other_tag) && done_count(other) == 0) begin
        fail($sformatf("bench: hub notice %h for slice %0d not accepted behind the notices for slice %0d", other_tag, t, s));
      end
      if (done_count(page) + done_count(second) + done_count(other) != 0) begin
        fail($sformatf("full_table: releases before the acknowledgment, page %h %0d, page %h %0d, slice %0d page %h %0d", page,
                       done_count(page), second, done_count(second), t, other, done_count(other)));
      end

      // Acknowledgment
      ack_hold_page.delete(page);
      quiet();
      first_release = done_edge(page, HUB);
      other_release = done_edge(other, HUB);
      $display("full_table: first release of slice %0d at edge %0d, slice %0d release at edge %0d", s, first_release, t, other_release);
      if (first_release < 0 || other_release <= first_release) begin
        fail($sformatf("full_table: slice %0d released hub notice %h at edge %0d, full slice %0d first released at edge %0d",
                       t, other_tag, other_release, s, first_release));
      end
      if (done_count(other) != 1) fail($sformatf("full_table: hub notice %h for slice %0d released %0d times", other_tag, t, done_count(other)));
      if (done_count(page) != page_tags.size() || done_count(second) != second_tags.size()) begin
        fail($sformatf("full_table: page %h released %0d of %0d notices, page %h %0d of %0d", page, done_count(page),
                       page_tags.size(), second, done_count(second), second_tags.size()));
      end
      foreach (done_log[i]) begin
        if (done_log[i].source == HUB && done_log[i].page == page && page_tags.size() > 0) begin
          if (done_log[i].tag != page_tags[0]) fail($sformatf("full_table: page %h released notice %h, the oldest is %h", page, done_log[i].tag, page_tags[0]));
          void'(page_tags.pop_front());
        end
        if (done_log[i].source == HUB && done_log[i].page == second && second_tags.size() > 0) begin
          if (done_log[i].tag != second_tags[0]) fail($sformatf("full_table: page %h released notice %h, the oldest is %h", second, done_log[i].tag, second_tags[0]));
          void'(second_tags.pop_front());
        end
      end
    endtask

    task automatic test_full_table();
      $display("full_table: many writes to one page with sharers fill the table, every waiting write replays, all drain in order (R4, S5)");
      power_on();
      configure(1, 0);
      for (int round = 0; round < 3; round++) begin
        logic [31:0] page = fresh_page();
        logic [31:0] second = fresh_page(page[2:0]);
        int writes = 0;
        make_shared(page, 8'h0E);
        make_shared(second, 8'h31);
        ack_hold_page[page] = 1'b1;
        ack_hold_page[second] = 1'b1;
        clear_logs();
        send_write(LINK0, 3'd1, page);
        for (int i = 0; i < 44; i++) begin
          int source = rnd(3);
          logic [31:0] target = (round == 1 && i % 3 == 2) ? second : page;
          if (source == HUB) send_hub(target);
          else send_write(source, 3'(rnd(8)), target);
          writes++;
          step(rnd(3));
        end
        step(300);
        $display("full_table: round %0d took %0d of %0d writes while the first was held", round, model.outstanding(),
                 writes + 1);
        if (done_count(page) != 0) fail($sformatf("full_table: page %h completed a write before its acknowledgments", page));
        if (round == 2) begin
          for (int k = 0; k < 4; k++) begin
            ready_mode[k] = READY_RANDOM;
            ready_pct[k] = 40;
          end
          ack_shuffle = 1'b1;
        end
        ack_hold_page.delete(second);
        step(50);
        ack_hold_page.delete(page);
        quiet();
        $display("full_table: round %0d drained %0d writes, %0d invalidations", round, done_count(page) + done_count(second),
                 inv_log.size());
        for (int k = 0; k < 4; k++) ready_mode[k] = READY_ALWAYS;
        ack_shuffle = 1'b0;
      end

      begin
        int table_size;
        int other = 1 + rnd(7);
        configure(4, 0);
        fill_table(0, table_size);
        burst_full(0, table_size);
        burst_full(other, table_size);
        held_round(REL, 1'b0, table_size);
        held_round(REL, 1'b1, table_size);
        held_round(RSP0, 1'b0, table_size);
        held_round(RSP0, 1'b1, table_size);
        held_round(RSP1, 1'b0, table_size);
        held_round(RSP1, 1'b1, table_size);
        hub_behind_full_slice(rnd(8), table_size);
      end
    endtask

    // TEST: COLLAPSE AND RELEASE
    // A write that completes at once keeps its entry while its hub release or WRITE_DONE waits at the
    // port, long enough for aging to clear its write age. Reads of the page stay READ_HOME past
    // THRESHOLD until the handshake, and are granted after it.
    task automatic grant_window();
      logic [31:0] hub_page [8];
      logic [31:0] peer_page [8];
      $display("collapse_release: no grant while a completed write waits at its port after aging, hub and peer writes in every slice (M1, GRANT_WAITS_FOR_WRITES)");
      sinks(READY_ALWAYS);
      configure(2, 0);
      for (int s = 0; s < 8; s++) begin
        hub_page[s] = page_in_empty_set(s);
        peer_page[s] = page_in_empty_set(s);
        send_read(LINK0, 3'd0, hub_page[s], RSP_READ_HOME);
        send_read(LINK1, 3'd0, peer_page[s], RSP_READ_HOME);
      end
      quiet();
      ready_mode[REL] = READY_LOW;
      ready_mode[RSP0] = READY_LOW;
      for (int s = 0; s < 8; s++) begin
        send_hub(hub_page[s]);
        send_write(LINK0, 3'd4, peer_page[s]);
      end
      wait_sources(500);
      sweep_ages();
      if (!snk_valid_now[REL] || !snk_valid_now[RSP0]) fail("collapse_release: held writes show no hub release or WRITE_DONE");
      for (int round = 0; round < 4; round++) begin
        for (int s = 0; s < 8; s++) begin
          send_read(LINK1, 3'd1, hub_page[s], RSP_READ_HOME);
          send_read(LINK1, 3'd2, peer_page[s], RSP_READ_HOME);
        end
        wait_answered(LINK1, 1000);
      end
      step(2 * model.lookup_window);
      if (model.outstanding() != 16) fail($sformatf("collapse_release: %0d requests open while 16 writes are held", model.outstanding()));
      ready_mode[REL] = READY_ALWAYS;
      ready_mode[RSP0] = READY_ALWAYS;
      quiet();
      for (int s = 0; s < 8; s++) begin
        send_read(LINK1, 3'd1, hub_page[s], RSP_REPLICA_GRANT);
        send_read(LINK0, 3'd2, peer_page[s], RSP_REPLICA_GRANT);
      end
      quiet();
    endtask

    // One trial of the grant boundary. The write to page x is given position fillers ahead of it, which
    // hold entries in open collapses, so that it takes entry position. The filter row of x is replaced
    // after the write, so that reads find it at age 0 and only the write's entry refuses the grant.
    task automatic boundary_trial(int s, int position, int phase, logic [31:0] held [3], output int homes);
      logic [31:0] x = page_in_empty_set(s);
      logic [31:0] q [4];
      int count = 0;
      for (int i = 0; i < 4; i++) q[i] = fresh_in_set(x);
      for (int i = 0; i < 3; i++) send_read(LINK0, 3'd6, q[i], RSP_READ_HOME);
      quiet();
      clear_logs();
      for (int i = 0; i < position; i++) begin
        ack_hold_page[held[i]] = 1'b1;
        send_hub(held[i]);
      end
      for (int i = 0; i < position; i++) wait_inv(held[i], 7);
      ready_mode[REL] = READY_LOW;
      send_hub(x);
      wait_sources(200);
      step(20);
      send_read(LINK0, 3'd6, q[3], RSP_READ_HOME);
      wait_answered(LINK0, 500);
      clear_logs();

      // Reads follow at the slot rate, and the handshake falls at edge 26 or 27 of the stream.
      while ((cycle - release_edge) % 2 != 0) step(1);
      for (int i = 0; i < 28; i++) begin
        send_read(LINK0, 3'(i % 8), x, -1);
        if (i == 12) begin
          step(phase);
          ready_mode[REL] = READY_ALWAYS;
          step(2 - phase);
        end else begin
          step(2);
        end
      end
      wait_answered(LINK0, 1000);
      for (int i = 0; i < position; i++) ack_hold_page.delete(held[i]);
      quiet();

      homes = -1;
      foreach (done_log[i]) begin
        if (done_log[i].page == x && done_log[i].source == LINK0) begin
          if (done_log[i].code != RSP_READ_HOME) begin
            homes = count;
            break;
          end
          count++;
        end
      end
    endtask

    // Freeing an entry at its completion handshake must not depend on the entry's number, so the
    // stream's first grant comes after the same number of READ_HOME answers at every position.
    task automatic grant_boundary();
      int slices [2];
      int homes [2][2][4];
      logic [31:0] fillers [2][12];
      int next_filler;
      slices[0] = 0;
      slices[1] = 1 + rnd(7);
      $display("collapse_release: the first grant after a held write's handshake is the same for entries 0 to 3, slices %0d and %0d",
               slices[0], slices[1]);
      configure(1, 0);
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 12; i++) begin
          fillers[k][i] = page_in_empty_set(slices[k]);
          send_read(i % 2, 3'd7, fillers[k][i], RSP_REPLICA_GRANT);
        end
      end
      quiet();
      configure(2, 0);
      for (int k = 0; k < 2; k++) begin
        next_filler = 0;
        for (int phase = 0; phase < 2; phase++) begin
          for (int position = 0; position < 4; position++) begin
            logic [31:0] held [3] = '{3{32'h0}};
            for (int i = 0; i < position; i++) held[i] = fillers[k][next_filler + i];
            next_filler += position;
            boundary_trial(slices[k], position, phase, held, homes[k][phase][position]);
          end
          $display("collapse_release: slice %0d phase %0d: READ_HOME answers before the first grant %0d %0d %0d %0d",
                   slices[k], phase, homes[k][phase][0], homes[k][phase][1], homes[k][phase][2], homes[k][phase][3]);
          for (int position = 0; position < 4; position++) begin
            if (homes[k][phase][position] < 0) begin
              fail($sformatf("collapse_release: slice %0d entry %0d: no grant after the held write's handshake", slices[k], position));
            end else if (homes[k][phase][position] != homes[k][phase][0]) begin
              fail($sformatf("collapse_release: slice %0d phase %0d: first grant after %0d READ_HOME with the write in entry %0d, %0d in entry 0",
                             slices[k], phase, homes[k][phase][position], position, homes[k][phase][0]));
            end
          end
        end
      end
    endtask

    task automatic test_collapse_release();
      logic [31:0] page;
      logic [31:0] other;
      logic [31:0] set_pages [5];
      power_on();
      configure(1, 0);
      sinks(READY_RANDOM, 75);

      $display("collapse_release: a non-sharer writer is not left as owner, a sharer writer keeps its copy, in every slice (R1)");
      for (int s = 0; s < 8; s++) begin
        page = fresh_page(s);
        make_shared(page, 8'h10);
        send_write(LINK1, 3'd2, page);
        quiet();
        send_read(LINK0, 3'd2, page, RSP_READ_HOME);
        send_read(LINK1, 3'd4, page, RSP_READ_HOME);
        quiet();
        page = fresh_page(s);
        make_shared(page, 8'h50);
        send_write(LINK0, 3'd4, page);
        quiet();
        send_read(LINK1, 3'd4, page, RSP_REPLICA);
        send_read(LINK0, 3'd6, page, RSP_READ_HOME);
        quiet();
        page = fresh_page(s);
        make_shared(page, 8'h03);
        send_hub(page);
        quiet();
        send_read(LINK0, 3'd0, page, RSP_READ_HOME);
        send_read(LINK1, 3'd1, page, RSP_READ_HOME);
        quiet();
      end

      $display("collapse_release: the writer-was-sharer bit of every pending-write entry, both ways, in every slice (R1)");
      for (int round = 0; round < 2; round++) begin
        logic [31:0] pages [$];
        bit writer_held [$];
        for (int e = 0; e < 12; e++) begin
          for (int s = 0; s < 8; s++) begin
            page = page_in_empty_set(s);
            pages.push_back(page);
            writer_held.push_back((e + round) % 2 == 1);
            if ((e + round) % 2 == 1) send_read(LINK0, 3'd4, page, RSP_REPLICA_GRANT);
            send_read(LINK1, 3'd6, page, RSP_REPLICA_GRANT);
          end
        end
        quiet();
        clear_logs();
        foreach (pages[i]) begin
          ack_hold_page[pages[i]] = 1'b1;
          send_write(i % 2, 3'd4, pages[i]);
        end
        wait_invalidations_settle();
        if (inv_count(pages[pages.size() - 1]) != 1) fail("collapse_release: the last write of the round never collapsed");
        foreach (pages[i]) ack_hold_page.delete(pages[i]);
        quiet();
        foreach (pages[i]) send_read(i % 2, 3'd4, pages[i], writer_held[i] ? RSP_REPLICA : RSP_READ_HOME);
        quiet();
      end

      $display("collapse_release: a read right behind a grant of its page sees the grant through the bypass (BYPASS)");
      for (int s = 0; s < 8; s++) begin
        page = page_in_empty_set(s);
        other = fresh_in_set(page);
        // Ordering, grant before replica: the grant just ahead can still be outstanding at the second
        // read's decision, which then answers READ_HOME.
        send_read(LINK0, 3'd1, page, RSP_REPLICA_GRANT);
        send_read(LINK0, 3'd1, page, RSP_REPLICA, RSP_READ_HOME);
        send_read(LINK0, 3'd2, other, RSP_REPLICA_GRANT);
        send_read(LINK0, 3'd2, page, RSP_REPLICA_GRANT);
        quiet();
      end

      $display("collapse_release: reads of a collapsing page answer READ_HOME, even from a sharer");
      page = fresh_page();
      make_shared(page, 8'h22);
      ack_hold_page[page] = 1'b1;
      clear_logs();
      send_write(LINK0, 3'd3, page);
      wait_inv(page, 1);
      wait_inv(page, 5);
      send_read(LINK0, 3'd1, page, RSP_READ_HOME);
      send_read(LINK1, 3'd5, page, RSP_READ_HOME);
      send_read(LINK1, 3'd0, page, RSP_READ_HOME);
      step(60);
      if (done_count(page) != 3) fail("collapse_release: reads of a collapsing page were held or the write completed early");
      ack_hold_page.delete(page);
      quiet();

      $display("collapse_release: a release and a grant to another way of one set in adjacent slots (R3)");
      sinks(READY_ALWAYS);
      for (int offset = -4; offset <= 12; offset++) begin
        logic [31:0] victim = fresh_page();
        logic [31:0] granted = fresh_in_set(victim);
        make_shared(victim, 8'h02);
        ack_hold_page[victim] = 1'b1;
        clear_logs();
        send_write(LINK1, 3'd2, victim);
        wait_inv(victim, 1);
        step(8);
        if (offset < 0) begin
          send_read(LINK0, 3'd3, granted, RSP_REPLICA_GRANT);
          step(-offset);
          ack_hold_page.delete(victim);
        end else begin
          ack_hold_page.delete(victim);
          step(offset);
          send_read(LINK0, 3'd3, granted, RSP_REPLICA_GRANT);
        end
        quiet();
        send_read(LINK1, 3'd3, granted, RSP_REPLICA);
        send_read(LINK0, 3'd1, victim, RSP_READ_HOME);
        quiet();
        clear_logs();
        send_hub(victim);
        send_write(LINK1, 3'd5, granted);
        quiet();
        if (inv_count(victim) != 0) fail($sformatf("collapse_release: released page %h was still shared", victim));
        if (inv_count(granted) != 1 || inv_edge(granted, 3) < 0) fail($sformatf("collapse_release: grant of page %h was lost", granted));
      end

      // Variants 0 to 4 hold a response to the collapsing page, or a WRITE_DONE of another page of its
      // slice. Variants 5 to 8 hold a grant or a REPLICA of another page of the slice.
      $display("collapse_release: collapses wait for earlier grants, replicas and write completions of their slice (R2, S1)");
      for (int variant = 0; variant < 9; variant++) begin
        int held = (variant inside {4, 6, 8}) ? RSP1 : RSP0;
        bit other_page = (variant == 3 || variant >= 5);
        logic [31:0] waiting;
        logic [3:0] code = RSP_REPLICA_GRANT;
        longint offered_at = -1;
        longint response_edge;
        page = fresh_page();
        other = fresh_page(page[2:0]);
        waiting = other_page ? other : page;
        if (variant inside {2, 3, 5, 6, 7, 8}) make_shared(page, 8'h40);
        if (variant >= 7) make_shared(other, 8'h08);
        clear_logs();
        ready_mode[held] = READY_LOW;
        if (variant == 2) begin
          code = RSP_REPLICA;
          send_read(held, 3'd6, page, RSP_REPLICA);
        end else if (variant == 3) begin
          code = RSP_WRITE_DONE;
          send_write(held, 3'd6, other);
        end else if (variant >= 7) begin
          code = RSP_REPLICA;
          send_read(held, 3'd3, other, RSP_REPLICA);
        end else if (variant >= 5) begin
          send_read(held, 3'd3, other, RSP_REPLICA_GRANT);
        end else begin
          send_read(held, 3'd6, page, RSP_REPLICA_GRANT);
        end
        step(30);
        if (snk_valid_now[held] !== 1'b1 || snk_data_now[held][63:32] != waiting || snk_data_now[held][3:0] != code) begin
          fail($sformatf("collapse_release: variant %0d has no response %0d of page %h waiting at %s", variant, code,
                         waiting, sink_name(held)));
        end
        if (variant inside {1, 6, 7}) send_write(1 - held, 3'd2, page);
        else send_hub(page);

        // Every edge is watched, so that an offer is caught even if the port would not take it.
        for (int i = 0; i < 150 && offered_at < 0; i++) begin
          step(1);
          if (snk_valid_now[INV] === 1'b1 && snk_data_now[INV][31:0] == page) offered_at = cycle;
        end
        if (offered_at >= 0) begin
          fail($sformatf("collapse_release: variant %0d offered an invalidation of page %h at edge %0d while %s held %h",
                         variant, page, offered_at, sink_name(held), snk_data_now[held]));
        end
        ready_mode[held] = READY_ALWAYS;
        quiet();
        response_edge = done_edge(waiting, held);
        if (inv_edge(page, 6) <= response_edge) begin
          fail($sformatf("collapse_release: variant %0d invalidation at edge %0d, held response at %0d", variant,
                         inv_edge(page, 6), response_edge));
        end
      end

      $display("collapse_release: a full directory set refuses grants until a collapse frees a way");
      sinks(READY_RANDOM, 75);
      // The answers below assume a set that no earlier step used.
      set_pages[0] = page_in_empty_set(rnd(8));
      for (int i = 1; i < 5; i++) set_pages[i] = fresh_in_set(set_pages[0]);
      for (int i = 0; i < 4; i++) make_shared(set_pages[i], 8'h01);
      send_read(LINK0, 3'd0, set_pages[4], RSP_READ_HOME);
      quiet();
      send_read(LINK1, 3'd2, set_pages[4], RSP_READ_HOME);
      quiet();
      send_hub(set_pages[1]);
      quiet();
      send_read(LINK0, 3'd2, set_pages[4], RSP_REPLICA_GRANT);
      quiet();
      send_read(LINK1, 3'd0, set_pages[0], RSP_REPLICA);
      send_read(LINK0, 3'd0, set_pages[3], RSP_REPLICA);
      quiet();

      $display("collapse_release: read-count filter replacement and threshold");
      configure(3, 0);
      set_pages[0] = page_in_empty_set(rnd(8));
      for (int i = 1; i < 5; i++) set_pages[i] = fresh_in_set(set_pages[0]);
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 4; i++) begin
          send_read(LINK0, 3'(i), set_pages[i], RSP_READ_HOME);
          quiet();
        end
      end
      send_read(LINK1, 3'd5, set_pages[4], RSP_READ_HOME);
      quiet();
      send_read(LINK0, 3'd5, set_pages[0], RSP_READ_HOME);
      quiet();
      send_read(LINK0, 3'd5, set_pages[0], RSP_READ_HOME);
      quiet();
      send_read(LINK0, 3'd5, set_pages[0], RSP_REPLICA_GRANT);
      quiet();
      send_read(LINK1, 3'd6, set_pages[1], RSP_REPLICA_GRANT);
      quiet();
      send_read(LINK0, 3'd6, set_pages[4], RSP_READ_HOME);
      quiet();
      for (int i = 0; i < 3; i++) begin
        send_read(i % 2, 3'd7, set_pages[2], (i == 2) ? RSP_REPLICA_GRANT : RSP_READ_HOME);
        quiet();
      end

      $display("collapse_release: the read count saturates at 255, in every way of every slice");
      configure(255, 0);
      begin
        logic [31:0] counted [8][4];
        for (int s = 0; s < 8; s++) begin
          counted[s][0] = page_in_empty_set(s);
          for (int w = 1; w < 4; w++) counted[s][w] = fresh_in_set(counted[s][0]);
          for (int w = 0; w < 4; w++) send_read(LINK0, 3'd1, counted[s][w], RSP_READ_HOME);
        end
        quiet();
        for (int i = 1; i < 253; i++) begin
          for (int s = 0; s < 8; s++) begin
            for (int w = 0; w < 4; w++) send_read((i + w) % 2, 3'd1, counted[s][w], RSP_READ_HOME);
          end
        end
        quiet(12000);
        for (int s = 0; s < 8; s++) begin
          for (int w = 0; w < 4; w++) send_read(w % 2, 3'd1, counted[s][w], RSP_READ_HOME);
        end
        quiet();
        for (int peer = 1; peer < 5; peer++) begin
          for (int s = 0; s < 8; s++) begin
            for (int w = 0; w < 4; w++) send_read((w + peer) % 2, 3'(peer), counted[s][w], RSP_REPLICA_GRANT);
          end
          quiet();
        end
      end

      grant_window();
      grant_boundary();
    endtask

    // TEST: ACKNOWLEDGMENT ERRORS
    // A read and a hub notice are offered through the core reset, so both must be taken at the
    // first edge their ports are ready and be answered.
    task automatic core_reset_with_requests();
      logic [31:0] read_page = fresh_page();
      logic [31:0] hub_page = fresh_page();
      int sources [2] = '{LINK0, HUB};
      longint ready_edge [2] = '{2{-1}};
      int waited = 0;
      fork
        core_reset_pulse(4, 1'b0);
      join_none
      while (rst_n) step(1);
      step(3);
      send_read(LINK0, 3'd3, read_page, RSP_READ_HOME);
      send_hub(hub_page);
      while (!rst_n) step(1);
      while ((ready_edge[0] < 0 || ready_edge[1] < 0) && waited < 4000) begin
        step(1);
        waited++;
        for (int i = 0; i < 2; i++) begin
          if (ready_edge[i] < 0 && src_ready_now[sources[i]] === 1'b1) ready_edge[i] = cycle;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (ready_edge[i] < 0) fail($sformatf("%s not ready 4000 edges after the core reset", source_name(sources[i])));
        else if (last_accept_edge[sources[i]] != ready_edge[i]) begin
          fail($sformatf("%s first ready at edge %0d after the core reset, offered request taken at edge %0d",
                         source_name(sources[i]), ready_edge[i], last_accept_edge[sources[i]]));
        end
      end
      wait_init();
      wait_done(read_page, 1, 500);
      wait_done(hub_page, 1, 500);
    endtask

    // A ring reset alone reloads the ring side's count from the core's copy, so RESET_EPOCH reads that
    // copy and the first core reset after it gives the copy plus one.
    task automatic epoch_across_ring_reset();
      logic [31:0] page = fresh_page();
      logic [31:0] reads [4];
      logic [31:0] written = fresh_page();
      logic [31:0] after = fresh_page();
      logic [15:0] header = {4'h0, 1'b0, 1'b0, 2'b00, REG_RESET_EPOCH};
      logic [15:0] out_header;
      logic [15:0] value;
      logic [1:0] core_epoch;
      logic [1:0] carried [2] = '{2{2'd0}};
      logic [47:0] ack;
      bit ok;
      longint ring_low;
      longint ring_high;
      int waited = 0;
      int resets = 0;
      $display("ack_errors: epoch across a ring reset alone, RESET_EPOCH reloads the core's copy (Resets)");

      // Core epoch of 2 or 3, apart from both 0 and 1
      do begin
        core_reset_with_requests();
        resets++;
      end while (model.epoch < 2'd2 && resets < 4);
      read_epoch(1'b0);
      core_epoch = model.epoch;
      $display("ack_errors: core epoch %0d after %0d core resets", core_epoch, resets);
      if (core_epoch < 2'd2) fail($sformatf("bench: core epoch is %0d after %0d core resets", core_epoch, resets));
      configure(1, 0);
      sinks(READY_ALWAYS);
      make_shared(page, 8'h12);
      reg_write(REG_ERROR, 16'h0003);
      reg_write(REG_STRAY_ACKS, 16'h0000);
      reg_check(REG_ERROR);
      reg_check(REG_STRAY_ACKS);

      // Ring reset alone with core traffic
      clear_logs();
      ack_hold_page[page] = 1'b1;
      fork
        ring_reset_pulse(10);
      join_none
      while (ring_rst_n) step(1);
      ring_low = cycle;
      send_hub(page);
      for (int i = 0; i < 4; i++) begin
        reads[i] = fresh_page();
        send_read(i % 2, 3'(i), reads[i], -1);
      end
      send_hub(written);
      ring_step(2);
      ring_tx.push_back(header);
      ring_tx.push_back(16'h0000);
      while (!ring_rst_n) step(1);
      ring_high = cycle;
      while (ring_in_ready !== 1'b1 && waited < 20) begin
        ring_step(1);
        waited++;
      end
      if (ring_in_ready !== 1'b1 || ring_in_valid !== 1'b1 || ring_in_data !== header) begin
        fail($sformatf("ring: RESET_EPOCH read not taken at the first ready edge after the ring reset (ready %b valid %b data %h)",
                       ring_in_ready, ring_in_valid, ring_in_data));
      end
      ring_packet_wait(out_header, value);
      if (out_header !== 16'h0403 || value !== {14'h0, core_epoch}) begin
        fail($sformatf("ack_errors: first RESET_EPOCH read after the ring reset answered %h %h, expected 0403 %h", out_header, value,
                       {14'h0, core_epoch}));
      end
      if (inv_count(page) != 2) fail($sformatf("ack_errors: %0d invalidations of page %h during the ring reset, expected 2", inv_count(page), page));
      foreach (inv_log[i]) begin
        if (inv_log[i].page == page) carried[0] = inv_log[i].data[43:42];
        if (inv_log[i].page == page && inv_log[i].data[43:42] != core_epoch) begin
          fail($sformatf("ack_errors: invalidation of page %h peer %0d carries epoch %0d after the ring reset, the core's copy is %0d",
                         page, inv_log[i].peer, inv_log[i].data[43:42], core_epoch));
        end
      end
      foreach (reads[i]) begin
        if (done_edge(reads[i], i % 2) < 0 || done_edge(reads[i], i % 2) > ring_high) begin
          fail($sformatf("ack_errors: read of page %h answered at edge %0d, ring reset from edge %0d to %0d", reads[i],
                         done_edge(reads[i], i % 2), ring_low, ring_high));
        end
      end
      if (done_edge(written, HUB) < 0 || done_edge(written, HUB) > ring_high) begin
        fail($sformatf("ack_errors: hub notice of page %h released at edge %0d, ring reset from edge %0d to %0d", written,
                       done_edge(written, HUB), ring_low, ring_high));
      end
      reg_check(REG_STRAY_ACKS);
      reg_check(REG_ERROR);

      // Acknowledgments with an old epoch and with the core's
      ack = ack_of(page, 1);
      ack[43:42] = 2'd0;
      ack_inject.push_back(ack);
      step(100);
      if (done_count(page) != 0) fail($sformatf("ack_errors: page %h released by an acknowledgment carrying epoch 0", page));
      reg_access(1'b0, REG_STRAY_ACKS, 16'h0000, ok, value);
      if (!ok || value !== 16'd1) fail($sformatf("ack_errors: STRAY_ACKS reads %h after one acknowledgment with epoch 0, expected 1", value));
      reg_access(1'b0, REG_ERROR, 16'h0000, ok, value);
      if (!ok || value !== 16'h0001) fail($sformatf("ack_errors: ERROR reads %h after one acknowledgment with epoch 0, expected 1", value));
      drop_acks(page);
      ack_hold_page.delete(page);
      ack_inject.push_back(ack_of(page, 1));
      ack_inject.push_back(ack_of(page, 4));
      wait_done(page, 1, 500);
      quiet();
      reg_check(REG_STRAY_ACKS);
      reg_check(REG_ERROR);

      // First core reset after the ring reset
      core_reset_with_requests();
      read_epoch(1'b0);
      if (model.epoch != core_epoch + 2'd1) begin
        fail($sformatf("bench: model epoch %0d after the first core reset that follows a ring reset, the core's copy was %0d",
                       model.epoch, core_epoch));
      end
      configure(1, 0);
      make_shared(after, 8'h24);
      clear_logs();
      send_hub(after);
      quiet();
      if (inv_count(after) != 2) fail($sformatf("ack_errors: %0d invalidations of page %h, expected 2", inv_count(after), after));
      foreach (inv_log[i]) begin
        if (inv_log[i].page == after) carried[1] = inv_log[i].data[43:42];
        if (inv_log[i].page == after && inv_log[i].data[43:42] != core_epoch + 2'd1) begin
          fail($sformatf("ack_errors: invalidation of page %h peer %0d carries epoch %0d after the first core reset that follows a ring reset, expected %0d",
                         after, inv_log[i].peer, inv_log[i].data[43:42], core_epoch + 2'd1));
        end
      end
      if (done_count(after) != 1) fail($sformatf("ack_errors: write to page %h completed %0d times", after, done_count(after)));
      $display("ack_errors: invalidations carried epoch %0d across the ring reset, %0d after the next core reset", carried[0], carried[1]);
    endtask

    task automatic test_ack_errors();
      logic [31:0] page;
      logic [47:0] ack;
      logic [47:0] stale [2];
      logic [3:0] old_entry;
      logic [1:0] old_epoch;
      power_on();
      configure(1, 0);
      sinks(READY_RANDOM, 75);
      ack_shuffle = 1'b1;
      ack_delay_max = 12;

      $display("ack_errors: duplicate acknowledgment while another peer is pending (R7)");
      page = fresh_page();
      make_shared(page, 8'h0A);
      ack_hold_page[page] = 1'b1;
      clear_logs();
      send_hub(page);
      wait_inv(page, 1);
      wait_inv(page, 3);
      step(5);
      ack_inject.push_back(ack_of(page, 1));
      step(10);
      ack_inject.push_back(ack_of(page, 1));
      step(150);
      if (done_count(page) != 0) fail("ack_errors: duplicate acknowledgment released the write");
      reg_check(REG_ERROR);
      reg_check(REG_STRAY_ACKS);
      ack_inject.push_back(ack_of(page, 3));
      drop_acks(page);
      ack_hold_page.delete(page);
      quiet();
      if (done_count(page) != 1) fail("ack_errors: write did not complete after its last acknowledgment");

      $display("ack_errors: stray acknowledgments of no collapse, wrong page, wrong peer, wrong epoch");
      ack = {4'h0, model.epoch, 3'd2, 4'd9, 3'd5, fresh_page(5)};
      ack_inject.push_back(ack);
      page = fresh_page();
      make_shared(page, 8'h14);
      ack_hold_page[page] = 1'b1;
      clear_logs();
      send_write(LINK0, 3'd7, page);
      wait_inv(page, 2);
      wait_inv(page, 4);
      ack = ack_of(page, 2);
      ack[31:0] = fresh_in_set(page);
      ack_inject.push_back(ack);
      ack = ack_of(page, 2);
      ack[41:39] = 3'd6;
      ack_inject.push_back(ack);
      ack = ack_of(page, 4);
      ack[43:42] = ack[43:42] + 2'd1;
      ack_inject.push_back(ack);
      ack = ack_of(page, 4);
      ack[34:32] = ack[34:32] + 3'd1;
      ack_inject.push_back(ack);
      step(150);
      if (done_count(page) != 0) fail("ack_errors: a stray acknowledgment released the write");
      ack_hold_page.delete(page);
      quiet();
      reg_check(REG_STRAY_ACKS);

      $display("ack_errors: acknowledgment before its invalidation has completed");
      page = fresh_page();
      make_shared(page, 8'h14);
      clear_logs();
      ready_mode[INV] = READY_LOW;
      send_hub(page);
      step(80);
      if (!snk_valid_now[INV]) begin
        fail("ack_errors: no invalidation offered");
      end else begin
        ack = {4'h0, link_inv_data[43:0]};
        ack_inject.push_back(ack);
        ack[41:39] = 3'd4;
        ack_inject.push_back(ack);
      end
      step(40);
      ready_mode[INV] = READY_RANDOM;
      quiet();
      reg_check(REG_ERROR);
      reg_check(REG_STRAY_ACKS);

      $display("ack_errors: ERROR is write-one-to-clear, STRAY_ACKS clears on write");
      reg_write(REG_ERROR, 16'h0002);
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 16'h0001);
      reg_check(REG_ERROR);
      reg_write(REG_STRAY_ACKS, 16'h5A5A);
      reg_check(REG_STRAY_ACKS);

      $display("ack_errors: acknowledgments from before a core reset are stray (S6)");
      page = fresh_page();
      make_shared(page, 8'h06);
      ack_hold_page[page] = 1'b1;
      clear_logs();
      send_hub(page);
      wait_inv(page, 1);
      wait_inv(page, 2);
      stale[0] = ack_of(page, 1);
      stale[1] = ack_of(page, 2);
      old_entry = stale[0][38:35];
      old_epoch = stale[0][43:42];
      step(10);
      core_reset_pulse(40, 1'b1);
      wait_init();
      read_epoch(1'b0);
      ack_hold_page.delete(page);
      quiet();
      reg_check(REG_STRAY_ACKS);
      reg_check(REG_ERROR);
      configure(1, 0);
      make_shared(page, 8'h06);
      ack_hold_page[page] = 1'b1;
      clear_logs();
      send_hub(page);
      wait_inv(page, 1);
      wait_inv(page, 2);
      ack = ack_of(page, 1);
      $display("ack_errors: old collapse used entry %0d epoch %0d, new one entry %0d epoch %0d", old_entry, old_epoch,
               ack[38:35], ack[43:42]);
      if (ack[43:42] == old_epoch) fail("ack_errors: epoch did not advance over the core reset");
      ack[43:42] = old_epoch;
      ack_inject.push_back(ack);
      stale[1][38:35] = ack[38:35];
      ack_inject.push_back(stale[1]);
      step(150);
      if (done_count(page) != 0) fail("ack_errors: acknowledgment with the old epoch released a new collapse");
      ack_hold_page.delete(page);
      quiet();
      reg_check(REG_STRAY_ACKS);
      reg_check(REG_ERROR);

      $display("ack_errors: an acknowledgment from a peer that was not invalidated is stray, in every slice and entry (R7)");
      configure(1, 0);
      begin
        logic [31:0] pages [$];
        bit pairs [int];
        for (int e = 0; e < 12; e++) begin
          for (int s = 0; s < 8; s++) pages.push_back(page_in_empty_set(s));
        end
        foreach (pages[i]) send_read(i % 2, 3'd1, pages[i], RSP_REPLICA_GRANT);
        quiet();
        clear_logs();
        foreach (pages[i]) begin
          ack_hold_page[pages[i]] = 1'b1;
          send_hub(pages[i]);
        end
        wait_invalidations_settle();
        foreach (inv_log[i]) begin
          ack = {4'h0, inv_log[i].data[43:0]};
          ack[41:39] = 3'd5;
          ack_inject.push_back(ack);
          pairs[int'(inv_log[i].data[38:32])] = 1'b1;
        end
        while (ack_inject.size() > 0 || src_busy[ACK]) step(1);
        step(20);
        $display("ack_errors: %0d stray acknowledgments over %0d slice and entry pairs", inv_log.size(), pairs.num());
        reg_check(REG_STRAY_ACKS);
        reg_check(REG_ERROR);
        ack_hold_page.delete();
        quiet();
      end

      epoch_across_ring_reset();
    endtask

    // TEST: RESETS
    task automatic start_random(int idle_pct);
      for (int source = 0; source < 3; source++) begin
        gen_mode[source] = GEN_RANDOM;
        gen_idle_pct[source] = (source == HUB) ? idle_pct + 30 : idle_pct;
      end
    endtask

    // Hot sets are distinct slice and set pairs, spare pages fall anywhere.
    task automatic build_pool(int hot_sets, int tags, int spare);
      pool.delete();
      pool_index.delete();
      for (int i = 0; i < hot_sets; i++) begin
        int set = (i / 8) * 32 + rnd(32);
        for (int t = 0; t < tags; t++) pool.push_back(make_page(i % 8, set, 21'h0C0000 + page_seq * 16 + t));
        page_seq++;
      end
      for (int i = 0; i < spare; i++) pool.push_back(make_page(rnd(8), rnd(256), 21'h0E0000 + page_seq + i));
      page_seq += spare;
      foreach (pool[i]) pool_index[pool[i]] = i;
    endtask

    function automatic logic [31:0] pick_shared(output logic [2:0] peer);
      peer = 3'd0;
      foreach (pool[i]) begin
        if (model.state_of(pool[i]) == DIR_SHARED) begin
          logic [7:0] sharers = model.sharers_of(pool[i]);
          for (int p = 0; p < 8; p++) begin
            if (sharers[p]) begin
              peer = 3'(p);
              return pool[i];
            end
          end
        end
      end
      return 32'hFFFF_FFFF;
    endfunction

    // Core register accesses up to the wanted parity, the last one a write whose replay would show.
    task automatic core_accesses_to(int parity, logic [7:0] last_addr, logic [15:0] last_data);
      int count = 0;
      while (count < 2 || ((core_accesses + 1) % 2) != parity) begin
        reg_check(REG_DROOP_HOLD);
        count++;
      end
      reg_write(last_addr, last_data);
    endtask

    task automatic test_resets();
      bit ok;
      logic [15:0] value;
      logic [15:0] header;
      $display("resets: each reset alone in mid-traffic after odd and even ring accesses (R8), invalid tables after a core reset (R9)");
      $display("resets: requests in flight at a core reset get no response or release (RESET_DROPS_RESPONSES)");
      power_on();
      sensor_stim_pkg::code = 12'h6B1;
      configure(2, 0);
      sinks(READY_RANDOM, 75);
      ack_shuffle = 1'b1;
      ack_delay_max = 20;
      build_pool(6, 6, 40);

      for (int round = 0; round < 3; round++) begin
        logic [31:0] shared_page;
        logic [2:0] shared_peer;
        int parity = (round == 0) ? 1 : 0;
        start_random(20);
        step(1500);
        core_accesses = 0;
        core_accesses_to(parity, REG_DROOP_HOLD, 16'h005A);
        stop_traffic();
        step(10);
        shared_page = pick_shared(shared_peer);
        if (round == 2) begin
          $display("resets: core reset with a THRESHOLD write outstanding");
          ring_tx.push_back({4'h0, 1'b1, 1'b0, 2'b00, REG_THRESHOLD});
          ring_tx.push_back(16'h0099);
          ring_step(3);
        end else begin
          $display("resets: core reset after %0d core register accesses, %0d requests outstanding, %0d acknowledgments waiting",
                   core_accesses, model.outstanding(), ack_pending.size());
        end
        fork
          core_reset_pulse(45, round != 2);
        join_none
        step(20);
        if (round == 2) begin
          ring_packet_wait(header, value);
          if (header !== 16'h0C10 && header !== 16'h0D10) fail($sformatf("resets: write outstanding at the core reset answered %h", header));
        end
        if (shared_page != 32'hFFFF_FFFF) begin
          send_read(LINK0, shared_peer, shared_page, RSP_READ_HOME);
          send_read(LINK1, shared_peer, shared_page, RSP_READ_HOME);
          send_hub(shared_page);
        end else begin
          send_read(LINK0, 3'd1, pool[0], RSP_READ_HOME);
          send_read(LINK1, 3'd2, pool[1], RSP_READ_HOME);
        end
        while (rst_n) step(1);
        while (!rst_n) step(1);
        reg_access(1'b0, REG_THRESHOLD, 16'h0, ok, value);
        if (ok && value !== 16'(THRESHOLD_RESET)) fail($sformatf("resets: THRESHOLD read just after the core reset gave %h", value));
        reg_access(1'b0, REG_STATUS, 16'h0, ok, value);
        if (ok && value[0] && !core_init) fail("resets: STATUS shows the slices initialised while the ports are not ready");
        wait_init();
        quiet();
        clear_logs();
        check_core_regs();
        read_epoch(1'b0);
        reg_check(REG_SENSOR_CFG);
        configure(2, 0);
      end

      reg_write(REG_SENSOR_CFG, 16'h005C);
      for (int round = 0; round < 3; round++) begin
        int parity = (round == 0) ? 1 : 0;
        start_random(20);
        step(800);
        core_accesses = 0;
        core_accesses_to(parity, REG_STRAY_ACKS, 16'h0000);
        if (round == 2) begin
          $display("resets: ring reset with a THRESHOLD read outstanding");
          ring_tx.push_back({4'h0, 1'b0, 1'b0, 2'b00, REG_THRESHOLD});
          ring_tx.push_back(16'h0000);
          ring_step(3);
        end else begin
          $display("resets: ring reset after %0d core register accesses, %0d requests outstanding", core_accesses,
                   model.outstanding());
        end
        fork
          ring_reset_pulse(8);
        join_none
        ring_step(2);
        for (int i = 0; i < 3; i++) ack_inject.push_back({4'h0, model.epoch, 3'd3, 4'(i), 3'd7, make_page(7, 255, 21'h1FFFFE)});
        reg_access(1'b0, REG_THRESHOLD, 16'h0, ok, value);
        if (!ok || value !== 16'd2) fail($sformatf("resets: first ring access after the ring reset gave %0d %h", ok, value));
        step(600);
        stop_traffic();
        quiet();
        check_core_regs();
        reg_check(REG_SENSOR_CFG);
        read_epoch(1'b0);
        reg_check(REG_ID);
        ring_step(20);
        if (ring_rx.size() != 0) fail($sformatf("resets: %0d ring flits out with no request after the ring reset", ring_rx.size()));
      end

      $display("resets: both resets together in mid-traffic");
      start_random(20);
      step(800);
      stop_traffic();
      step(5);
      #(0.4ns);
      ring_rst_n = 1'b0;
      rst_n = 1'b0;
      ring_step(8);
      ring_rst_n = 1'b1;
      model.ring_reset();
      ring_step(2);
      rst_n = 1'b1;
      wait_init();
      quiet();
      read_epoch(1'b1);
      check_core_regs();
      reg_check(REG_SENSOR_CFG);
      configure(2, 0);
      start_random(30);
      step(800);
      stop_traffic();
      quiet();

      $display("resets: RESET_EPOCH counts core resets modulo 4");
      for (int i = 0; i < 4; i++) begin
        core_reset_pulse(3, 1'b0);
        wait_init();
        read_epoch(1'b0);
      end
    endtask

    // TEST: RING REGISTERS
    task automatic test_ring_registers();
      bit ok;
      logic [15:0] value;
      logic [15:0] header;
      logic [15:0] data;
      logic [7:0] unused [10] = '{8'h04, 8'h05, 8'h0F, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
      logic [7:0] read_only [4] = '{REG_ID, REG_SENSOR_CODE, REG_RESET_EPOCH, REG_STATUS};
      logic [31:0] page;
      int waited;
      $display("ring_registers: every register, reset values, widths, W1C, saturation, unused addresses, hops, SENSOR_CFG at the sensor's pins");
      sensor_stim_pkg::code = 12'h3A5;
      power_on();
      ring_ready_pct = 60;
      reg_check(REG_ID);
      reg_check(REG_SENSOR_CFG);
      reg_check(REG_SENSOR_CODE);
      reg_check(REG_RESET_EPOCH);
      check_core_regs();

      reg_write(REG_SENSOR_CFG, 16'hFFA5);
      reg_check(REG_SENSOR_CFG);
      for (int b = 0; b < 8; b++) begin
        reg_write(REG_SENSOR_CFG, 16'h0001 << b);
        reg_write(REG_SENSOR_CFG, 16'hFF00 | (16'h00FF & ~(16'h0001 << b)));
      end
      reg_write(REG_THRESHOLD, 16'hABCD);
      reg_check(REG_THRESHOLD);
      reg_write(REG_AGE_INTERVAL, 16'hBEEF);
      reg_check(REG_AGE_INTERVAL);
      reg_write(REG_DROOP_HOLD, 16'h1234);
      reg_check(REG_DROOP_HOLD);
      sensor_stim_pkg::code = 12'hC5A;
      ring_step(6);
      reg_check(REG_SENSOR_CODE);

      foreach (read_only[i]) begin
        reg_access(1'b1, read_only[i], 16'hFFFF, ok, value);
        reg_check(read_only[i]);
      end
      foreach (unused[i]) begin
        reg_access(1'b1, unused[i], 16'h5555, ok, value);
        if (ok) fail($sformatf("ring: write to unused address %h answered OK", unused[i]));
        reg_check(unused[i]);
      end
      reg_check(REG_SENSOR_CFG);
      reg_check(REG_THRESHOLD);
      reg_check(REG_AGE_INTERVAL);
      reg_check(REG_DROOP_HOLD);

      for (int hops = 1; hops < 16; hops++) begin
        logic [15:0] request = {4'(hops), 1'(rnd(2)), 1'b0, 2'(rnd(4)), 8'(rnd(256))};
        data = 16'(rnd32());
        ring_packet(request, data, header, value);
        if (header !== {4'(hops - 1), request[11:0]} || value !== data) begin
          fail($sformatf("ring: packet %h %h with %0d hops came out %h %h", request, data, hops, header, value));
        end
        request = {4'(rnd(16)), 1'(rnd(2)), 1'b1, 2'(rnd(2)), 8'(rnd(256))};
        ring_packet(request, data, header, value);
        if (header !== request || value !== data) fail($sformatf("ring: response packet %h %h came out %h %h", request, data, header, value));
      end

      ring_tx.push_back(16'h2011);
      ring_tx.push_back(16'h1111);
      ring_tx.push_back({4'h0, 1'b0, 1'b0, 2'b00, REG_ID});
      ring_tx.push_back(16'h0000);
      ring_tx.push_back(16'h7C10);
      ring_tx.push_back(16'h2222);
      ring_tx.push_back({4'h0, 1'b0, 1'b0, 2'b00, REG_THRESHOLD});
      ring_tx.push_back(16'h0000);
      waited = 0;
      while (ring_rx.size() < 8 && waited < 1000) begin
        ring_step(1);
        waited++;
      end
      if (ring_rx.size() != 8) begin
        fail($sformatf("ring: %0d of 8 flits out of four packets sent back to back", ring_rx.size()));
        ring_rx.delete();
      end else begin
        logic [15:0] expected [8] = '{16'h1011, 16'h1111, 16'h0400 | REG_ID, ID_VALUE, 16'h7C10, 16'h2222,
                                      16'h0400 | REG_THRESHOLD, 16'h00CD};
        for (int i = 0; i < 8; i++) begin
          value = ring_rx.pop_front();
          if (value !== expected[i]) fail($sformatf("ring: flit %0d of a back-to-back burst is %h, expected %h", i, value, expected[i]));
        end
      end

      $display("ring_registers: ERROR bits and stray acknowledgment counter");
      configure(1, 0);
      send_link(LINK0, 4'd9, 3'd1, fresh_page(), RSP_ERROR);
      quiet();
      reg_check(REG_ERROR);
      ack_inject.push_back({4'h0, model.epoch, 3'd1, 4'd3, 3'd2, fresh_page(2)});
      quiet();
      reg_check(REG_ERROR);
      reg_check(REG_STRAY_ACKS);
      reg_write(REG_ERROR, 16'h0000);
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 16'h0001);
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 16'h0002);
      reg_check(REG_ERROR);
      reg_write(REG_STRAY_ACKS, 16'h0001);
      reg_check(REG_STRAY_ACKS);
      ack_stream_data = {4'h0, model.epoch, 3'd0, 4'd1, 3'd4, fresh_page(4)};
      ack_stream = 65540;
      quiet(80000);
      reg_check(REG_STRAY_ACKS);
      reg_write(REG_STRAY_ACKS, 16'hFFFF);
      reg_check(REG_STRAY_ACKS);
      reg_write(REG_ERROR, 16'h0003);
      reg_check(REG_ERROR);

      $display("ring_registers: AGE_INTERVAL 0 stops aging, a nonzero interval ages written pages back to grants");
      page = fresh_page();
      send_hub(page);
      quiet();
      step(3000);
      send_read(LINK0, 3'd1, page, RSP_READ_HOME);
      quiet();
      reg_write(REG_AGE_INTERVAL, 16'd1);
      waited = 0;
      while (model.state_of(page) != DIR_SHARED && waited < 40) begin
        step(500);
        send_read(LINK1, 3'd1, page, -1);
        quiet();
        waited++;
      end
      if (model.state_of(page) != DIR_SHARED) fail("ring_registers: written page never aged back to a grant");
      else $display("ring_registers: grant after %0d polls of 500 edges", waited);
      reg_write(REG_AGE_INTERVAL, 16'd0);
      ring_ready_pct = 100;
    endtask

    // TEST: UNKNOWN OPCODES
    task automatic test_unknown_opcodes();
      logic [31:0] shared;
      logic [31:0] counted;
      logic [3:0] opcodes [12] = '{4'd0, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
      $display("unknown_opcodes: ERROR response, ERROR[1] set, no table changes");
      power_on();
      configure(2, 0);
      sinks(READY_RANDOM, 75);
      junk_bits = 1'b1;
      shared = fresh_page();
      counted = fresh_page();
      send_read(LINK0, 3'd2, shared, RSP_READ_HOME);
      quiet();
      send_read(LINK1, 3'd2, shared, RSP_REPLICA_GRANT);
      quiet();
      foreach (opcodes[i]) begin
        send_link(i % 2, opcodes[i], 3'd2, shared, RSP_ERROR);
        send_link((i + 1) % 2, opcodes[i], 3'd5, shared, RSP_ERROR);
        send_link(i % 2, opcodes[i], 3'd3, counted, RSP_ERROR);
      end
      quiet();
      reg_check(REG_ERROR);
      send_read(LINK0, 3'd2, shared, RSP_REPLICA);
      send_read(LINK1, 3'd3, counted, RSP_READ_HOME);
      quiet();
      send_read(LINK0, 3'd3, counted, RSP_REPLICA_GRANT);
      quiet();

      $display("unknown_opcodes: answered while a collapse of the same page is held");
      ack_hold_page[shared] = 1'b1;
      clear_logs();
      send_hub(shared);
      wait_inv(shared, 2);
      foreach (opcodes[i]) send_link(i % 2, opcodes[i], 3'(i % 8), shared, RSP_ERROR);
      step(100);
      if (done_count(shared) != 12) fail($sformatf("unknown_opcodes: %0d of 12 answered during a held collapse", done_count(shared)));
      ack_hold_page.delete(shared);
      quiet();
      reg_write(REG_ERROR, 16'h0002);
      reg_check(REG_ERROR);
      junk_bits = 1'b0;
    endtask

    // TEST: REGISTER WRITES
    // Each write goes alone with hops 0, and its answer must be exactly the response header and the
    // register's value after the access.
    task automatic write_answer(logic [7:0] addr, logic [15:0] data, logic [15:0] expected);
      logic [15:0] request = {4'h0, 1'b1, 1'b0, 2'b00, addr};
      logic [15:0] header;
      logic [15:0] value;
      ring_packet(request, data, header, value);
      if (header !== (request | 16'h0400) || value !== expected) begin
        fail($sformatf("register_writes: write of %h to register %h answered %h %h, expected %h %h", data, addr, header, value,
                       request | 16'h0400, expected));
      end
      model.reg_write(addr, data);
      if (model.reg_is_core(addr)) core_accesses++;
    endtask

    task automatic raise_errors(int strays);
      send_link(LINK0, 4'd9, 3'd1, fresh_page(), RSP_ERROR);
      for (int i = 0; i < strays; i++) ack_inject.push_back({4'h0, model.epoch, 3'd1, 4'd3, 3'd2, fresh_page(2)});
      quiet();
      if (!model.error_unknown || !model.error_stray || model.stray_acks != strays) begin
        fail($sformatf("bench: ERROR holds %0d%0d and STRAY_ACKS %0d before the writes, expected 11 and %0d", model.error_unknown,
                       model.error_stray, model.stray_acks, strays));
      end
      reg_check(REG_ERROR);
      reg_check(REG_STRAY_ACKS);
    endtask

    task automatic test_register_writes();
      logic [7:0] mapped [10] = '{REG_ID, REG_SENSOR_CFG, REG_SENSOR_CODE, REG_RESET_EPOCH, REG_THRESHOLD, REG_AGE_INTERVAL,
                                  REG_DROOP_HOLD, REG_STATUS, REG_ERROR, REG_STRAY_ACKS};
      $display("register_writes: a write answers the register's value after the access, every mapped register");
      sensor_stim_pkg::code = 12'h5A3;
      power_on();
      ring_ready_pct = 100;
      raise_errors(5);

      write_answer(REG_ID, 16'h1111, ID_VALUE);
      write_answer(REG_SENSOR_CFG, 16'h20CB, 16'h00CB);
      check_sensor_pins();
      write_answer(REG_SENSOR_CODE, 16'hFFFF, {4'h0, sensor_stim_pkg::code});
      write_answer(REG_RESET_EPOCH, 16'hFFFF, {14'h0, model.ring_epoch});
      write_answer(REG_THRESHOLD, 16'h01FF, 16'h00FF);
      write_answer(REG_AGE_INTERVAL, 16'h8421, 16'h8421);
      write_answer(REG_DROOP_HOLD, 16'hC363, 16'h0063);
      write_answer(REG_STATUS, 16'hFFFF, 16'h0001);
      write_answer(REG_ERROR, 16'h0003, 16'h0000);
      write_answer(REG_STRAY_ACKS, 16'h0055, 16'h0000);
      foreach (mapped[i]) reg_check(mapped[i]);

      $display("register_writes: ERROR clears only the bits written with 1");
      raise_errors(1);
      write_answer(REG_ERROR, 16'h0001, 16'h0002);
      write_answer(REG_ERROR, 16'h0000, 16'h0002);
      write_answer(REG_ERROR, 16'hFFFE, 16'h0000);
      write_answer(REG_AGE_INTERVAL, 16'h0000, 16'h0000);
      write_answer(REG_THRESHOLD, 16'hFF04, 16'h0004);
      foreach (mapped[i]) reg_check(mapped[i]);
    endtask

    // TEST: REPLICA ORDER
    task automatic wait_offered(int port, logic [31:0] page, logic [3:0] code, int limit);
      int waited = 0;
      while (!(snk_valid_now[port] === 1'b1 && snk_data_now[port][63:32] == page && snk_data_now[port][3:0] == code)) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("replica_order: no code %0d of page %h offered at %s within %0d edges", code, page, sink_name(port), limit));
          return;
        end
      end
    endtask

    function automatic void check_grant_waits(int port, logic [31:0] page);
      if (done_edge(page, port) >= 0 || snk_valid_now[port] !== 1'b1 || snk_data_now[port][63:32] != page ||
          snk_data_now[port][3:0] != RSP_REPLICA_GRANT) begin
        fail($sformatf("replica_order: REPLICA_GRANT of page %h no longer waits at %s", page, sink_name(port)));
      end
    endfunction

    task automatic test_replica_order();
      logic [31:0] page = 32'h00AB_C123;
      logic [31:0] shared;
      logic [31:0] neighbour;
      logic [31:0] elsewhere;
      longint first_accept;
      longint grant_edge;
      $display("replica_order: a peer's second read of a page behind its held REPLICA_GRANT answers READ_HOME");
      power_on();
      configure(1, 0);
      sinks(READY_ALWAYS);
      clear_logs();

      // Second read twelve edges after the first
      ready_mode[RSP1] = READY_LOW;
      step(1);
      send_read(LINK1, 3'd3, page, RSP_REPLICA_GRANT);
      step(12);
      send_read(LINK0, 3'd3, page, RSP_READ_HOME);
      wait_answered(LINK0, 300);
      first_accept = last_accept_edge[LINK1];
      if (last_accept_edge[LINK0] - first_accept != 12) begin
        fail($sformatf("bench: reads of page %h accepted at edges %0d and %0d, not 12 apart", page, first_accept,
                       last_accept_edge[LINK0]));
      end
      $display("replica_order: second read accepted %0d edges after the first, answered at edge %0d", last_accept_edge[LINK0] - first_accept,
               done_edge(page, LINK0));
      check_grant_waits(RSP1, page);

      // Grant, then a third read
      step(20);
      ready_mode[RSP1] = READY_ALWAYS;
      wait_answered(LINK1, 100);
      grant_edge = done_edge(page, LINK1);
      send_read(LINK0, 3'd3, page, RSP_REPLICA);
      wait_answered(LINK0, 300);
      if (grant_edge < 0 || last_accept_edge[LINK0] <= grant_edge) begin
        fail($sformatf("replica_order: third read of page %h accepted at edge %0d, grant completed at edge %0d", page,
                       last_accept_edge[LINK0], grant_edge));
      end
      quiet();

      $display("replica_order: the mirror case, and the peer's other pages while its grant is held");
      shared = fresh_page(3);
      neighbour = fresh_page(3);
      elsewhere = fresh_page(5);
      make_shared(shared, 8'h40);
      make_shared(neighbour, 8'h08);
      make_shared(elsewhere, 8'h08);
      clear_logs();
      ready_mode[RSP0] = READY_LOW;
      send_read(LINK0, 3'd3, shared, RSP_REPLICA_GRANT);
      wait_offered(RSP0, shared, RSP_REPLICA_GRANT, 100);
      send_read(LINK1, 3'd3, shared, RSP_READ_HOME);
      send_read(LINK1, 3'd3, neighbour, RSP_READ_HOME);
      send_read(LINK1, 3'd3, elsewhere, RSP_REPLICA);
      send_read(LINK1, 3'd6, shared, RSP_REPLICA);
      send_read(LINK1, 3'd3, fresh_page(3), RSP_REPLICA_GRANT);
      wait_answered(LINK1, 300);
      check_grant_waits(RSP0, shared);
      ready_mode[RSP0] = READY_ALWAYS;
      wait_answered(LINK0, 100);
      send_read(LINK1, 3'd3, shared, RSP_REPLICA);
      send_read(LINK1, 3'd3, neighbour, RSP_REPLICA);
      quiet();
    endtask

    // TEST: EPOCH AFTER A RING RESET BEHIND A CORE RESET
    task automatic collapse_epoch(logic [1:0] expected);
      logic [31:0] page = fresh_page();
      configure(1, 0);
      make_shared(page, 8'h12);
      clear_logs();
      send_hub(page);
      quiet();
      if (inv_count(page) != 2) fail($sformatf("epoch_ring_after_core: %0d invalidations of page %h, expected 2", inv_count(page), page));
      foreach (inv_log[i]) begin
        if (inv_log[i].page == page && inv_log[i].data[43:42] != expected) begin
          fail($sformatf("epoch_ring_after_core: invalidation of page %h peer %0d carries epoch %0d, expected %0d", page,
                         inv_log[i].peer, inv_log[i].data[43:42], expected));
        end
      end
    endtask

    task automatic test_epoch_ring_after_core();
      int resets = 0;
      $display("epoch_ring_after_core: a ring reset 0.7 ns after a core reset alone keeps RESET_EPOCH on the core's copy");
      power_on();
      sinks(READY_ALWAYS);
      do begin
        core_reset_pulse(4, 1'b0);
        wait_init();
        ring_step(3);
        read_epoch(1'b0);
        resets++;
      end while (model.ring_epoch != 2'd1 && resets < 4);
      if (model.ring_epoch != 2'd1) fail($sformatf("bench: RESET_EPOCH is %0d after %0d core resets", model.ring_epoch, resets));

      // Core reset of four ring periods, released just after a ring edge, then the short ring reset.
      // SENSOR_CFG shows that the ring side took the short reset.
      reg_write(REG_SENSOR_CFG, 16'h005C);
      step(20);
      @(posedge ring_clk);
      #(0.1ns);
      rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #(0.1ns);
      rst_n = 1'b1;
      #(0.7ns);
      ring_rst_n = 1'b0;
      model.ring_reset();
      #(0.1ns);
      ring_rst_n = 1'b1;
      wait_init();
      ring_step(3);
      read_epoch(1'b0);
      reg_check(REG_SENSOR_CFG);
      collapse_epoch(2'd2);

      core_reset_pulse(4, 1'b0);
      wait_init();
      ring_step(3);
      read_epoch(1'b0);
      collapse_epoch(2'd3);

      $display("epoch_ring_after_core: a ring reset inside a core reset starts both copies at 0");
      reg_write(REG_SENSOR_CFG, 16'h00A3);
      #(period_ns * 0.3 * 1ns);
      rst_n = 1'b0;
      ring_step(1);
      #(1.3ns);
      ring_rst_n = 1'b0;
      model.ring_reset();
      ring_step(2);
      #(2.9ns);
      ring_rst_n = 1'b1;
      ring_step(2);
      #(0.71ns);
      rst_n = 1'b1;
      model.resets_together();
      wait_init();
      ring_step(3);
      read_epoch(1'b0);
      reg_check(REG_SENSOR_CFG);
      collapse_epoch(2'd0);
    endtask

    // TEST: RANDOM
    task automatic test_random();
      int phases = 4;
      $display("random: mixed traffic checked by the reference model, seed %0d (R6, R7, S1, S5)", seed);
      power_on();
      sensor_stim_pkg::code = 12'(rnd32());
      junk_bits = 1'b1;
      ack_shuffle = 1'b1;
      ack_delay_max = 30;
      $display("random: pages of one set meet in the lookup pipeline, through the bypass");
      configure(2, 0);
      build_pool(16, 4, 0);
      page_locks = 1'b1;
      start_random(0);
      gen_idle_pct[HUB] = 50;
      gen_write_pct = 25;
      step(3000);
      stop_traffic();
      quiet();
      page_locks = 1'b0;
      build_pool(10, 6, 60);
      for (int phase = 0; phase < phases; phase++) begin
        int threshold = rnd(5);
        int interval = (phase % 2 == 1) ? 1 + rnd(4) : 0;
        configure(threshold, interval);
        if (phase == 2) build_pool(3, 8, 4);
        if (phase == 3) build_pool(12, 5, 60);
        for (int k = 0; k < 4; k++) begin
          ready_mode[k] = (phase == 0) ? READY_ALWAYS : READY_RANDOM;
          ready_pct[k] = 40 + rnd(60);
        end
        ring_ready_pct = 50 + rnd(51);
        start_random(rnd(40));
        gen_write_pct = 20 + rnd(30);
        for (int chunk = 0; chunk < 8; chunk++) begin
          step(500);
          if (chance(30)) begin
            ack_inject.push_back({4'h0, model.epoch, 3'(rnd(8)), 4'(rnd(16)), 3'd6, make_page(6, 255, 21'h1FFFFF)});
          end
          if (chance(30) && model.pages.num() > 0) begin
            foreach (model.pages[p]) begin
              rre_page st = model.pages[p];
              if (st.open && st.acked != 8'h00 && (st.sent & ~st.acked) != 8'h00) begin
                for (int peer = 0; peer < 8; peer++) begin
                  if (st.acked[peer]) begin
                    ack_inject.push_back(ack_of(p, peer));
                    break;
                  end
                end
                break;
              end
            end
          end
        end
        stop_traffic();
        quiet();
        check_core_regs();
        reg_write(REG_ERROR, 16'h0003);
        $display("random: phase %0d threshold %0d age interval %0d done at edge %0d", phase, threshold, interval, cycle);
      end

      $display("random: each output held not ready in turn under full traffic, then slow acknowledgments");
      configure(2, 0);
      build_pool(16, 6, 80);
      sinks(READY_ALWAYS);
      start_random(0);
      gen_write_pct = 40;
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = READY_LOW;
        step(400);
        ready_mode[k] = READY_ALWAYS;
        step(200);
      end
      ack_delay_min = 100;
      ack_delay_max = 300;
      step(3000);
      stop_traffic();
      quiet();
      ack_delay_min = 1;
      ack_delay_max = 30;
      check_core_regs();
    endtask

    task automatic run(string name);
      if (name == "workload") test_workload();
      else if (name == "latency") test_latency();
      else if (name == "droop") test_droop();
      else if (name == "ordering") test_ordering();
      else if (name == "full_table") test_full_table();
      else if (name == "collapse_release") test_collapse_release();
      else if (name == "ack_errors") test_ack_errors();
      else if (name == "resets") test_resets();
      else if (name == "ring_registers") test_ring_registers();
      else if (name == "unknown_opcodes") test_unknown_opcodes();
      else if (name == "register_writes") test_register_writes();
      else if (name == "replica_order") test_replica_order();
      else if (name == "epoch_ring_after_core") test_epoch_ring_after_core();
      else if (name == "random") test_random();
      else fail($sformatf("unknown test %s", name));
      stop_traffic();
      quiet();
      step(50);
    endtask

  endclass

  // RUN
  bench_tests tests;

  initial begin
    model = new();
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 32'h1234_5678;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    sensor_stim_pkg::droop_alarm = 1'b0;
    sensor_stim_pkg::code = 12'h000;
    $display("methone_rre_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    tests = new();
    // A run may name several tests, separated by commas, which then follow each other.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.run(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    if (src_busy[LINK0] || src_busy[LINK1] || src_busy[HUB]) fail("requests still offered at the end");
    finish_run();
  end

  initial begin
    automatic int timeout_us = 600;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(real'(timeout_us) * 1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
    dump_outstanding();
    finish_run();
  end

endmodule
