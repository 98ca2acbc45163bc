package rre_ref_pkg;

  import rre_pkg::*;

  typedef enum int {KIND_READ, KIND_WRITE, KIND_UNKNOWN} kind_t;

  typedef struct packed {
    logic        valid;
    logic [20:0] tag;
    logic [7:0]  count;
    logic [1:0]  age;
  } filter_way_t;

  typedef struct packed {
    logic [2:0]  state;
    logic [20:0] tag;
    logic [7:0]  sharers;
  } dir_way_t;

  // REQUEST RECORD
  class rre_request;
    bit          from_hub;
    int          port;             // 0 and 1 for the link ports, 2 for the hub
    bit [3:0]    opcode;
    bit [2:0]    peer;
    bit [15:0]   tag;
    bit [31:0]   page;
    longint      accepted;         // clk edge of the handshake
    kind_t       kind;
    bit [15:0]   codes;            // acceptable response codes, one bit per code
    bit          deferred;         // read whose table update waits for its response
    bit          suspect;          // an invalidation of its peer and page went out first
    bit          held_back;        // read refused a grant because a write to its page held an entry
    bit          collapses;
    bit [7:0]    expected_peers;
    longint      answered = -1;    // clk edge of the response handshake
    rre_request  grants_ahead[$];  // grants to its peer from its slice, waiting at a port at its acceptance
    rre_request  candidates[$];    // open reads that may still prove a READ_HOME in place of REPLICA
  endclass

  // WRITES AND COLLAPSE OF ONE PAGE
  class rre_page;
    bit [31:0]   page;
    rre_request  writes[$];        // accepted and not complete, in acceptance order
    bit          tied;             // the oldest writes were accepted in one cycle
    bit          open;             // first invalidation seen
    bit [3:0]    entry;
    bit [1:0]    inv_epoch;
    bit [7:0]    sent;
    bit [7:0]    acked;
    int          last_peer;
    longint      last_done;
  endclass

  class rre_ref_model;

    // REGISTERS
    int unsigned threshold;
    int unsigned age_interval;
    int unsigned droop_hold;
    bit          error_stray;
    bit          error_unknown;
    int unsigned stray_acks;
    bit [7:0]    sensor_cfg;
    bit [1:0]    ring_epoch;
    bit [1:0]    epoch;             // loaded by the core in reset, kept across a ring reset alone

    // TABLES
    filter_way_t filter [8][256][4];
    dir_way_t    dir [8][256][4];
    longint      age_set [8][256][4];
    bit          aging_on;
    longint      aging_enabled_at;
    longint      aging_disabled_at;
    int unsigned aging_min;

    // REQUESTS
    rre_request  link_open [2][logic [15:0]];
    rre_request  hub_open [logic [15:0]];
    rre_page     pages [logic [31:0]];
    bit [31:0]   collapse_page [int];
    bit [31:0]   heads_due [$];
    bit [31:0]   last_inv_page;
    bit          last_inv_valid;

    // GRANTS TO EACH PEER
    rre_request  offered [2];                 // REPLICA_GRANT waiting at each link port this edge
    longint      grant_done_at [8][8];        // last grant handshake by slice and peer
    rre_request  homes_unproven [$];          // READ_HOME in place of REPLICA, no grant seen yet

    // A read is looked up within this many edges of its acceptance while its slice is not congested.
    int          lookup_window = 16;

    // COUNTS
    longint      now;
    int          errors;
    int          reads_done;
    int          writes_done;
    int          grants;
    int          replicas;
    int          invalidations;
    int          valid_acks;
    int          stray_seen;
    int          unknown_done;
    int          ties;
    int          homes_for_replica;

    function new();
      errors = 0;
      ring_epoch = 2'd0;
      epoch = 2'd0;
      sensor_cfg = 8'h00;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %0t edge %0d: %s", $time, now, text);
    endfunction

    // RESETS
    function void core_reset();
      threshold = THRESHOLD_RESET;
      age_interval = AGE_INTERVAL_RESET;
      droop_hold = DROOP_HOLD_RESET;
      error_stray = 1'b0;
      error_unknown = 1'b0;
      stray_acks = 0;
      for (int s = 0; s < 8; s++) begin
        for (int set = 0; set < 256; set++) begin
          for (int w = 0; w < 4; w++) begin
            filter[s][set][w] = '0;
            dir[s][set][w] = '0;
            age_set[s][set][w] = 0;
          end
        end
      end
      aging_on = 1'b1;
      aging_enabled_at = now;
      aging_disabled_at = -1;
      aging_min = AGE_INTERVAL_RESET;
      link_open[0].delete();
      link_open[1].delete();
      hub_open.delete();
      pages.delete();
      collapse_page.delete();
      heads_due.delete();
      last_inv_valid = 1'b0;
      settle_homes_at_reset();
      offered[0] = null;
      offered[1] = null;
      foreach (grant_done_at[s, p]) grant_done_at[s][p] = -1;
      ring_epoch = ring_epoch + 2'd1;
      epoch = ring_epoch;
    endfunction

    // The ring side reloads the core's copy. With both resets the power-on learning takes over.
    function void ring_reset();
      sensor_cfg = 8'h00;
      ring_epoch = epoch;
    endfunction

    // The power-on reset takes both resets, so the ring may count the core reset or not.
    function void learn_epoch(logic [1:0] value);
      ring_epoch = value;
      epoch = value;
    endfunction

    // Resets, resets that overlap are taken together. Both copies start again at 0.
    function void resets_together();
      ring_epoch = 2'd0;
      epoch = 2'd0;
    endfunction

    // REGISTER ACCESS
    function void set_age_interval(int unsigned value);
      if (value != 0 && !aging_on) begin
        aging_on = 1'b1;
        aging_enabled_at = now;
        aging_min = value;
      end else if (value != 0) begin
        if (value < aging_min) aging_min = value;
      end else if (aging_on) begin
        aging_on = 1'b0;
        aging_disabled_at = now;
      end
      age_interval = value;
    endfunction

    // Reads give the status of a core register, the value and the bits it holds.
    function bit reg_read(logic [7:0] addr, bit init_done, bit stall, logic [11:0] code,
                          output logic [15:0] value);
      value = 16'h0000;
      case (addr)
        REG_ID:           value = ID_VALUE;
        REG_SENSOR_CFG:   value = {8'h00, sensor_cfg};
        REG_SENSOR_CODE:  value = {4'h0, code};
        REG_RESET_EPOCH:  value = {14'h0000, ring_epoch};
        REG_THRESHOLD:    value = {8'h00, threshold[7:0]};
        REG_AGE_INTERVAL: value = age_interval[15:0];
        REG_DROOP_HOLD:   value = {8'h00, droop_hold[7:0]};
        REG_STATUS:       value = {14'h0000, stall, init_done};
        REG_ERROR:        value = {14'h0000, error_unknown, error_stray};
        REG_STRAY_ACKS:   value = stray_acks[15:0];
        default:          return 1'b0;
      endcase
      return 1'b1;
    endfunction

    function logic [15:0] reg_mask(logic [7:0] addr);
      case (addr)
        REG_ID:           return 16'hFFFF;
        REG_SENSOR_CFG:   return 16'h00FF;
        REG_SENSOR_CODE:  return 16'h0FFF;
        REG_RESET_EPOCH:  return 16'h0003;
        REG_THRESHOLD:    return 16'h00FF;
        REG_AGE_INTERVAL: return 16'hFFFF;
        REG_DROOP_HOLD:   return 16'h00FF;
        REG_STATUS:       return 16'h0003;
        REG_ERROR:        return 16'h0003;
        REG_STRAY_ACKS:   return 16'hFFFF;
        default:          return 16'h0000;
      endcase
    endfunction

    function bit reg_known(logic [7:0] addr);
      return addr inside {REG_ID, REG_SENSOR_CFG, REG_SENSOR_CODE, REG_RESET_EPOCH, REG_THRESHOLD,
                          REG_AGE_INTERVAL, REG_DROOP_HOLD, REG_STATUS, REG_ERROR, REG_STRAY_ACKS};
    endfunction

    function bit reg_is_core(logic [7:0] addr);
      return addr inside {REG_THRESHOLD, REG_AGE_INTERVAL, REG_DROOP_HOLD, REG_STATUS, REG_ERROR,
                          REG_STRAY_ACKS};
    endfunction

    function void reg_write(logic [7:0] addr, logic [15:0] value);
      if (addr == REG_SENSOR_CFG) sensor_cfg = value[7:0];
      if (addr == REG_THRESHOLD) threshold = value[7:0];
      if (addr == REG_AGE_INTERVAL) set_age_interval(value);
      if (addr == REG_DROOP_HOLD) droop_hold = value[7:0];
      if (addr == REG_ERROR && value[0]) error_stray = 1'b0;
      if (addr == REG_ERROR && value[1]) error_unknown = 1'b0;
      if (addr == REG_STRAY_ACKS) stray_acks = 0;
    endfunction

    function int collapse_key(logic [2:0] s, logic [3:0] entry);
      return int'(s) * 16 + int'(entry);
    endfunction

    // TABLE HELPERS
    function int find_filter(int s, int set, logic [20:0] tag);
      for (int w = 0; w < 4; w++) begin
        if (filter[s][set][w].valid && filter[s][set][w].tag == tag) return w;
      end
      return -1;
    endfunction

    function int find_dir(int s, int set, logic [20:0] tag);
      for (int w = 0; w < 4; w++) begin
        if (dir[s][set][w].state != DIR_INVALID && dir[s][set][w].tag == tag) return w;
      end
      return -1;
    endfunction

    function int free_dir(int s, int set);
      for (int w = 0; w < 4; w++) begin
        if (dir[s][set][w].state == DIR_INVALID) return w;
      end
      return -1;
    endfunction

    // The lowest count is replaced, an invalid way first, the lowest way among equals.
    function int victim_filter(int s, int set);
      int best;
      for (int w = 0; w < 4; w++) begin
        if (!filter[s][set][w].valid) return w;
      end
      best = 0;
      for (int w = 1; w < 4; w++) begin
        if (filter[s][set][w].count < filter[s][set][best].count) best = w;
      end
      return best;
    endfunction

    // The sweep needs a full pass over 256 sets between visits of one set.
    function bit age_may_be_zero(int s, int set, int w);
      longint since;
      if (filter[s][set][w].age == 2'd0) return 1'b1;
      if (aging_disabled_at >= age_set[s][set][w]) return 1'b1;
      if (!aging_on) return 1'b0;
      since = (aging_enabled_at > age_set[s][set][w]) ? aging_enabled_at : age_set[s][set][w];
      return (now - since) >= longint'(256) * aging_min;
    endfunction

    // Waiting long enough with aging on brings every age to 0.
    function void settle_aging();
      for (int s = 0; s < 8; s++) begin
        for (int set = 0; set < 256; set++) begin
          for (int w = 0; w < 4; w++) begin
            filter[s][set][w].age = 2'd0;
          end
        end
      end
    endfunction

    // READS
    // A write holds its entry from its lookup until its completion handshake. Writes accepted in the
    // read's own edge may be looked up after it.
    function bit write_holds(logic [31:0] page);
      rre_page p;
      if (!pages.exists(page)) return 1'b0;
      p = pages[page];
      foreach (p.writes[i]) if (p.writes[i].accepted < now) return 1'b1;
      return 1'b0;
    endfunction

    // Grant of a read whose count has already been raised.
    function logic [15:0] grant_codes(logic [31:0] page);
      int s = page[2:0];
      int set = page[10:3];
      logic [20:0] tag = page[31:11];
      int fw = find_filter(s, set, tag);
      int dw = find_dir(s, set, tag);
      bit dir_ok = (dw >= 0) ? (dir[s][set][dw].state == DIR_SHARED) : (free_dir(s, set) >= 0);
      if (fw < 0 || !dir_ok || int'(filter[s][set][fw].count) < int'(threshold)) return 16'h0000;
      if (!age_may_be_zero(s, set, fw)) return 16'h0000;
      return 16'(1) << RSP_REPLICA_GRANT;
    endfunction

    function logic [15:0] read_codes(logic [31:0] page, logic [2:0] peer);
      int s = page[2:0];
      int set = page[10:3];
      logic [20:0] tag = page[31:11];
      int fw = find_filter(s, set, tag);
      int dw = find_dir(s, set, tag);
      int count;
      bit zero_sure;
      bit zero_maybe;
      bit dir_ok;
      if (dw >= 0 && dir[s][set][dw].state == DIR_SHARED && dir[s][set][dw].sharers[peer]) begin
        return 16'(1) << RSP_REPLICA;
      end
      if (fw >= 0) begin
        count = (filter[s][set][fw].count == 8'd255) ? 255 : filter[s][set][fw].count + 1;
        zero_sure = (filter[s][set][fw].age == 2'd0);
        zero_maybe = age_may_be_zero(s, set, fw);
      end else begin
        count = 1;
        zero_sure = 1'b1;
        zero_maybe = 1'b1;
      end
      dir_ok = (dw >= 0) ? (dir[s][set][dw].state == DIR_SHARED) : (free_dir(s, set) >= 0);
      if (count >= int'(threshold) && dir_ok && zero_maybe) begin
        return zero_sure ? (16'(1) << RSP_REPLICA_GRANT)
                         : ((16'(1) << RSP_REPLICA_GRANT) | (16'(1) << RSP_READ_HOME));
      end
      return 16'(1) << RSP_READ_HOME;
    endfunction

    function void read_commit(logic [31:0] page, logic [2:0] peer, logic [3:0] code);
      int s = page[2:0];
      int set = page[10:3];
      logic [20:0] tag = page[31:11];
      int fw;
      if (code == RSP_REPLICA) begin
        replicas++;
        return;
      end
      fw = find_filter(s, set, tag);
      if (fw >= 0) begin
        if (filter[s][set][fw].count != 8'd255) filter[s][set][fw].count++;
      end else begin
        fw = victim_filter(s, set);
        filter[s][set][fw].valid = 1'b1;
        filter[s][set][fw].tag = tag;
        filter[s][set][fw].count = 8'd1;
        filter[s][set][fw].age = 2'd0;
        age_set[s][set][fw] = now;
      end
      if (code == RSP_REPLICA_GRANT) grant_commit(page, peer);
    endfunction

    function void grant_commit(logic [31:0] page, logic [2:0] peer);
      int s = page[2:0];
      int set = page[10:3];
      logic [20:0] tag = page[31:11];
      int fw = find_filter(s, set, tag);
      int dw;
      grants++;
      if (fw >= 0) filter[s][set][fw].age = 2'd0;
      dw = find_dir(s, set, tag);
      if (dw < 0) begin
        dw = free_dir(s, set);
        if (dw < 0) begin
          fail($sformatf("model: grant of page %h with a full directory set", page));
          return;
        end
        dir[s][set][dw].tag = tag;
        dir[s][set][dw].sharers = 8'h00;
      end
      dir[s][set][dw].state = DIR_SHARED;
      dir[s][set][dw].sharers[peer] = 1'b1;
    endfunction

    // GRANTS OUTSTANDING
    // Ordering, grant before replica. While a slice's REPLICA_GRANT to a peer waits for its handshake,
    // the slice answers that peer's reads of pages it already shares READ_HOME, with no state change.
    // Decisions are not seen at the ports, so only a grant already waiting at a port when the read was
    // accepted makes READ_HOME the one answer. A grant that may have been outstanding allows it.
    function void note_offer(int port, bit valid, bit taken, logic [95:0] data);
      offered[port] = null;
      if (valid && !taken && data[3:0] == RSP_REPLICA_GRANT && link_open[port].exists(data[31:16])) begin
        offered[port] = link_open[port][data[31:16]];
      end
    endfunction

    function bit same_slice_peer(rre_request a, rre_request b);
      return a.peer == b.peer && a.page[2:0] == b.page[2:0];
    endfunction

    function void note_grants_ahead(rre_request r);
      for (int port = 0; port < 2; port++) begin
        if (offered[port] != null && same_slice_peer(offered[port], r)) r.grants_ahead.push_back(offered[port]);
      end
    endfunction

    function void check_replica(rre_request r, int port, longint edge_now);
      foreach (r.grants_ahead[i]) begin
        rre_request g = r.grants_ahead[i];
        if (g.answered < 0 || g.answered >= edge_now) begin
          fail($sformatf("link_rsp%0d: REPLICA of page %h to peer %0d while the REPLICA_GRANT of page %h to that peer, waiting at link_rsp%0d since before the read, had not completed",
                         port, r.page, r.peer, g.page, g.port));
        end
      end
    endfunction

    // A READ_HOME in place of REPLICA needs a grant from the slice to the peer that was outstanding at
    // some point between the read's acceptance and its handshake. Reads still open are kept as
    // candidates, and the answer stays unproven until one of them is answered REPLICA_GRANT.
    function void claim_home(rre_request r, int port, longint edge_now);
      homes_for_replica++;
      replicas--;
      if (grant_done_at[r.page[2:0]][r.peer] >= r.accepted) return;
      for (int p = 0; p < 2; p++) begin
        rre_request open_requests [logic [15:0]] = link_open[p];
        foreach (open_requests[tag]) begin
          rre_request y = open_requests[tag];
          if (y.kind != KIND_READ || !same_slice_peer(y, r) || y.accepted >= edge_now) continue;
          if (y.codes == (16'(1) << RSP_REPLICA_GRANT)) begin
            r.candidates.delete();
            return;
          end
          if (y.codes[RSP_REPLICA_GRANT] || y.held_back) r.candidates.push_back(y);
        end
      end
      if (r.candidates.size() == 0) begin
        fail($sformatf("link_rsp%0d: tag %h page %h peer %0d answered READ_HOME in place of REPLICA with no REPLICA_GRANT of slice %0d to that peer outstanding",
                       port, r.tag, r.page, r.peer, r.page[2:0]));
      end else begin
        homes_unproven.push_back(r);
      end
    endfunction

    function void settle_homes(rre_request y, logic [3:0] code);
      for (int i = homes_unproven.size() - 1; i >= 0; i--) begin
        rre_request r = homes_unproven[i];
        bit listed = 1'b0;
        for (int c = r.candidates.size() - 1; c >= 0; c--) begin
          if (r.candidates[c] == y) begin
            r.candidates.delete(c);
            listed = 1'b1;
          end
        end
        if (listed && code == RSP_REPLICA_GRANT) begin
          homes_unproven.delete(i);
        end else if (r.candidates.size() == 0) begin
          fail($sformatf("link_rsp%0d: tag %h page %h peer %0d answered READ_HOME in place of REPLICA, and no read open then was granted",
                         r.port, r.tag, r.page, r.peer));
          homes_unproven.delete(i);
        end
      end
    endfunction

    // Candidates lost to a core reset may have been granted inside the slice.
    function void settle_homes_at_reset();
      foreach (homes_unproven[i]) begin
        rre_request r = homes_unproven[i];
        bit possible = 1'b0;
        foreach (r.candidates[c]) if (r.candidates[c].codes[RSP_REPLICA_GRANT]) possible = 1'b1;
        if (!possible) begin
          fail($sformatf("link_rsp%0d: tag %h page %h peer %0d answered READ_HOME in place of REPLICA, and no read open then could be granted",
                         r.port, r.tag, r.page, r.peer));
        end
      end
      homes_unproven.delete();
    endfunction

    function void finish_checks();
      foreach (homes_unproven[i]) begin
        fail($sformatf("link_rsp%0d: tag %h page %h peer %0d answered READ_HOME in place of REPLICA, unproven at the end of the run",
                       homes_unproven[i].port, homes_unproven[i].tag, homes_unproven[i].page, homes_unproven[i].peer));
      end
      homes_unproven.delete();
    endfunction

    // WRITES
    function rre_page page_state(logic [31:0] page);
      if (!pages.exists(page)) begin
        rre_page p = new;
        p.page = page;
        p.last_peer = -1;
        p.last_done = -1;
        pages[page] = p;
      end
      return pages[page];
    endfunction

    function void write_filter(logic [31:0] page, longint when);
      int s = page[2:0];
      int set = page[10:3];
      logic [20:0] tag = page[31:11];
      int fw = find_filter(s, set, tag);
      if (fw < 0) begin
        fw = victim_filter(s, set);
        filter[s][set][fw].valid = 1'b1;
        filter[s][set][fw].tag = tag;
        filter[s][set][fw].count = 8'd0;
      end
      filter[s][set][fw].age = 2'd3;
      age_set[s][set][fw] = when;
    endfunction

    // Predicts the lookup of a write at the head of its page, and applies it when asked.
    function void write_lookup(rre_request w, bit apply);
      int s = w.page[2:0];
      int set = w.page[10:3];
      logic [20:0] tag = w.page[31:11];
      int dw = find_dir(s, set, tag);
      logic [7:0] own = w.from_hub ? 8'h00 : (8'h01 << w.peer);
      w.collapses = 1'b0;
      w.expected_peers = 8'h00;
      if (dw >= 0 && dir[s][set][dw].state == DIR_COLLAPSING) begin
        fail($sformatf("model: write to page %h finds its page collapsing", w.page));
        return;
      end
      if (dw >= 0) begin
        w.expected_peers = dir[s][set][dw].sharers & ~own;
        w.collapses = (w.expected_peers != 8'h00);
        if (apply) begin
          if (w.collapses) begin
            dir[s][set][dw].state = DIR_COLLAPSING;
          end else begin
            dir[s][set][dw].sharers = dir[s][set][dw].sharers & own;
            if (dir[s][set][dw].sharers == 8'h00) dir[s][set][dw].state = DIR_INVALID;
          end
        end
      end
    endfunction

    function void release_dir(rre_request w);
      int s = w.page[2:0];
      int set = w.page[10:3];
      logic [20:0] tag = w.page[31:11];
      int dw = find_dir(s, set, tag);
      logic [7:0] own = w.from_hub ? 8'h00 : (8'h01 << w.peer);
      if (dw < 0) begin
        fail($sformatf("model: release of page %h finds no directory entry", w.page));
        return;
      end
      dir[s][set][dw].sharers = dir[s][set][dw].sharers & own;
      dir[s][set][dw].state = (dir[s][set][dw].sharers != 8'h00) ? DIR_SHARED : DIR_INVALID;
    endfunction

    function void start_head(rre_page p);
      int group = 0;
      if (p.writes.size() == 0) return;
      while (group < p.writes.size() && p.writes[group].accepted == p.writes[0].accepted) group++;
      write_filter(p.page, p.writes[0].accepted);
      p.tied = (group > 1);
      if (p.tied) ties++;
      for (int i = 0; i < group; i++) write_lookup(p.writes[i], !p.tied);
    endfunction

    // Lookups of new heads wait for the end of the edge, so that writes to one page accepted
    // together on two ports are seen as a tie.
    function void end_of_edge();
      foreach (heads_due[i]) begin
        if (pages.exists(heads_due[i])) start_head(pages[heads_due[i]]);
      end
      heads_due.delete();
    endfunction

    function void write_complete(rre_request w, longint edge_now, string where);
      rre_page p;
      int index = -1;
      if (!pages.exists(w.page)) begin
        fail($sformatf("%s: write to page %h completes with no write pending", where, w.page));
        return;
      end
      p = pages[w.page];
      foreach (p.writes[i]) if (p.writes[i] == w) index = i;
      if (index < 0) begin
        fail($sformatf("%s: write to page %h is not pending", where, w.page));
        return;
      end
      if (w.accepted != p.writes[0].accepted) begin
        fail($sformatf("%s: write to page %h accepted at edge %0d completes before the write accepted at edge %0d",
                       where, w.page, w.accepted, p.writes[0].accepted));
      end
      if (p.last_done >= 0 && edge_now <= p.last_done) begin
        fail($sformatf("%s: write to page %h completes in the same edge as the previous write", where, w.page));
      end
      foreach (heads_due[i]) begin
        if (heads_due[i] == w.page) begin
          fail($sformatf("%s: write to page %h completes in the edge it was accepted", where, w.page));
        end
      end
      if (p.tied) write_lookup(w, 1'b0);
      if (w.collapses) begin
        if (p.sent != w.expected_peers || p.acked != w.expected_peers) begin
          fail($sformatf("%s: write to page %h completes with invalidations sent %b acknowledged %b, expected %b",
                         where, w.page, p.sent, p.acked, w.expected_peers));
        end
      end else if (p.sent != 8'h00) begin
        fail($sformatf("%s: write to page %h completes after invalidations %b, expected none", where, w.page, p.sent));
      end
      if (p.tied) begin
        write_lookup(w, 1'b1);
        if (w.collapses) release_dir(w);
      end else if (w.collapses) begin
        release_dir(w);
      end
      if (p.open) collapse_page.delete(collapse_key(w.page[2:0], p.entry));
      p.open = 1'b0;
      p.sent = 8'h00;
      p.acked = 8'h00;
      p.last_peer = -1;
      p.writes.delete(index);
      p.last_done = edge_now;
      writes_done++;
      if (p.writes.size() == 0) release_reads(w.page, edge_now);
      start_head(p);
    endfunction

    // Reads accepted shortly before the last write's completion handshake may be looked up after it.
    function void release_reads(logic [31:0] page, longint edge_now);
      for (int port = 0; port < 2; port++) begin
        rre_request open_requests [logic [15:0]] = link_open[port];
        foreach (open_requests[tag]) begin
          rre_request r = open_requests[tag];
          if (r.kind == KIND_READ && r.held_back && r.page == page && edge_now - r.accepted <= lookup_window) begin
            r.codes = r.codes | grant_codes(page);
          end
        end
      end
    endfunction

    // ACCEPTANCE
    function rre_request accept_link(int port, logic [127:0] data, longint edge_now);
      rre_request r = new;
      r.from_hub = 1'b0;
      r.port = port;
      r.opcode = data[3:0];
      r.peer = data[10:8];
      r.tag = data[31:16];
      r.page = data[79:48];
      r.accepted = edge_now;
      now = edge_now;
      if (link_open[port].exists(r.tag)) fail($sformatf("bench: tag %h reused on link port %0d", r.tag, port));
      link_open[port][r.tag] = r;
      if (r.opcode == OP_READ) begin
        r.kind = KIND_READ;
        r.codes = read_codes(r.page, r.peer);
        if (!r.codes[RSP_REPLICA] && write_holds(r.page)) begin
          r.codes = 16'(1) << RSP_READ_HOME;
          r.held_back = 1'b1;
        end
        r.deferred = ($countones(r.codes) > 1);
        if (!r.deferred) read_commit(r.page, r.peer, r.codes[RSP_REPLICA] ? RSP_REPLICA :
                                     r.codes[RSP_REPLICA_GRANT] ? RSP_REPLICA_GRANT : RSP_READ_HOME);
        if (r.codes[RSP_REPLICA]) note_grants_ahead(r);
      end else if (r.opcode inside {OP_WRITE, OP_WRITE_PARTIAL, OP_ATOMIC}) begin
        r.kind = KIND_WRITE;
        r.codes = 16'(1) << RSP_WRITE_DONE;
        add_write(r);
      end else begin
        r.kind = KIND_UNKNOWN;
        r.codes = 16'(1) << RSP_ERROR;
        error_unknown = 1'b1;
      end
      return r;
    endfunction

    function rre_request accept_hub(logic [63:0] data, longint edge_now);
      rre_request r = new;
      r.from_hub = 1'b1;
      r.port = 2;
      r.opcode = OP_WRITE;
      r.peer = 3'd0;
      r.tag = data[63:48];
      r.page = data[47:16];
      r.accepted = edge_now;
      now = edge_now;
      r.kind = KIND_WRITE;
      if (hub_open.exists(r.tag)) fail($sformatf("bench: hub tag %h reused", r.tag));
      hub_open[r.tag] = r;
      add_write(r);
      return r;
    endfunction

    function void add_write(rre_request r);
      rre_page p = page_state(r.page);
      p.writes.push_back(r);
      if (p.writes[0].accepted == r.accepted) begin
        bit listed = 1'b0;
        foreach (heads_due[i]) if (heads_due[i] == r.page) listed = 1'b1;
        if (!listed) heads_due.push_back(r.page);
      end
    endfunction

    // RESPONSES
    function rre_request observe_response(int port, logic [95:0] data, longint edge_now);
      rre_request r;
      logic [3:0] code = data[3:0];
      logic [15:0] tag = data[31:16];
      bit replica_home;
      now = edge_now;
      if (data[7:4] != 4'h0 || data[15:11] != 5'h00 || data[95:64] != 32'h0) begin
        fail($sformatf("link_rsp%0d: reserved bits set in %h", port, data));
      end
      if (!link_open[port].exists(tag)) begin
        fail($sformatf("link_rsp%0d: response %h with no request of tag %h", port, data, tag));
        return null;
      end
      r = link_open[port][tag];
      link_open[port].delete(tag);
      r.answered = edge_now;
      // Ordering, grant before replica
      replica_home = (r.kind == KIND_READ && r.codes == (16'(1) << RSP_REPLICA) && code == RSP_READ_HOME);
      if (data[10:8] != r.peer || data[63:32] != r.page) begin
        fail($sformatf("link_rsp%0d: tag %h carries peer %0d page %h, request had peer %0d page %h",
                       port, tag, data[10:8], data[63:32], r.peer, r.page));
      end
      if (!r.codes[code] && !replica_home) begin
        fail($sformatf("link_rsp%0d: tag %h page %h peer %0d opcode %0d answered %0d, expected one of %b",
                       port, tag, r.page, r.peer, r.opcode, code, r.codes));
      end
      if (r.kind == KIND_READ) begin
          reads_done++;
          if (code == RSP_REPLICA_GRANT) grant_done_at[r.page[2:0]][r.peer] = edge_now;
          settle_homes(r, code);
          if (code == RSP_REPLICA && r.codes[code]) check_replica(r, port, edge_now);
          if (replica_home) claim_home(r, port, edge_now);
          if (r.deferred && r.codes[code]) read_commit(r.page, r.peer, code);
          else if (r.held_back && code == RSP_REPLICA_GRANT && r.codes[code]) grant_commit(r.page, r.peer);
          if (r.suspect && (code == RSP_REPLICA || code == RSP_REPLICA_GRANT)) begin
            fail($sformatf("link_rsp%0d: %0d to peer %0d for page %h completed after that peer's invalidation",
                           port, code, r.peer, r.page));
          end
      end else if (r.kind == KIND_WRITE) begin
        write_complete(r, edge_now, $sformatf("link_rsp%0d", port));
      end else begin
        unknown_done++;
      end
      return r;
    endfunction

    function rre_request observe_release(logic [63:0] data, longint edge_now);
      rre_request r;
      logic [15:0] tag = data[63:48];
      now = edge_now;
      if (data[47:32] != 16'h0000) fail($sformatf("hub_release: bits 47:32 set in %h", data));
      if (!hub_open.exists(tag)) begin
        fail($sformatf("hub_release: release %h with no notice of tag %h", data, tag));
        return null;
      end
      r = hub_open[tag];
      hub_open.delete(tag);
      if (data[31:0] != r.page) fail($sformatf("hub_release: tag %h carries page %h, notice had %h", tag, data[31:0], r.page));
      write_complete(r, edge_now, "hub_release");
      return r;
    endfunction

    // INVALIDATIONS
    function void observe_inv(logic [95:0] data, logic [7:0] mask, longint edge_now);
      logic [31:0] page = data[31:0];
      logic [2:0] s = data[34:32];
      logic [3:0] entry = data[38:35];
      logic [2:0] peer = data[41:39];
      logic [1:0] ep = data[43:42];
      rre_page p;
      bit matched = 1'b0;
      int group = 0;
      now = edge_now;
      invalidations++;
      if (mask != (8'h01 << peer)) fail($sformatf("link_inv: peer mask %b with peer %0d", mask, peer));
      if (data[95:44] != '0) fail($sformatf("link_inv: reserved bits set in %h", data));
      if (s != page[2:0]) fail($sformatf("link_inv: page %h carries slice %0d", page, s));
      if (ep != epoch) begin
        fail($sformatf("link_inv: page %h epoch %0d, expected %0d", page, ep, epoch));
      end
      if (!pages.exists(page) || pages[page].writes.size() == 0) begin
        fail($sformatf("link_inv: invalidation of page %h peer %0d with no write pending", page, peer));
        return;
      end
      p = pages[page];
      if (last_inv_valid && last_inv_page != page && pages.exists(last_inv_page)) begin
        rre_page q = pages[last_inv_page];
        if (q.open && !q.tied && q.writes.size() > 0 && (q.writes[0].expected_peers & ~q.sent) != 8'h00) begin
          fail($sformatf("link_inv: page %h peer %0d interleaves the collapse of page %h, which still has peers %b to send",
                         page, peer, last_inv_page, q.writes[0].expected_peers & ~q.sent));
        end
      end
      last_inv_page = page;
      last_inv_valid = 1'b1;
      if (!p.open) begin
        int key = collapse_key(s, entry);
        if (collapse_page.exists(key)) begin
          fail($sformatf("link_inv: page %h uses collapse number %0d.%0d, still open for page %h",
                         page, s, entry, collapse_page[key]));
        end
        collapse_page[key] = page;
        p.open = 1'b1;
        p.entry = entry;
        p.inv_epoch = ep;
      end else begin
        if (entry != p.entry) fail($sformatf("link_inv: page %h entry %0d, earlier invalidations carried %0d", page, entry, p.entry));
        if (ep != p.inv_epoch) fail($sformatf("link_inv: page %h epoch %0d, earlier invalidations carried %0d", page, ep, p.inv_epoch));
      end
      if (p.sent[peer]) fail($sformatf("link_inv: page %h peer %0d invalidated twice", page, peer));
      if (int'(peer) <= p.last_peer) fail($sformatf("link_inv: page %h peer %0d after peer %0d, not ascending", page, peer, p.last_peer));
      while (group < p.writes.size() && p.writes[group].accepted == p.writes[0].accepted) group++;
      for (int i = 0; i < group; i++) begin
        if (p.writes[i].collapses && p.writes[i].expected_peers[peer] &&
            ((p.sent & ~p.writes[i].expected_peers) == 8'h00)) matched = 1'b1;
      end
      if (!matched) begin
        fail($sformatf("link_inv: page %h peer %0d is not a sharer to invalidate (expected %b, sent %b)",
                       page, peer, p.writes[0].expected_peers, p.sent));
      end
      p.sent[peer] = 1'b1;
      p.last_peer = peer;
      for (int port = 0; port < 2; port++) begin
        rre_request open_requests [logic [15:0]] = link_open[port];
        foreach (open_requests[tag]) begin
          rre_request r = open_requests[tag];
          if (r.kind == KIND_READ && r.peer == peer && r.page == page && r.accepted < p.writes[0].accepted) begin
            r.suspect = 1'b1;
          end
        end
      end
    endfunction

    function bit ack_would_count(logic [47:0] data);
      logic [31:0] page = data[31:0];
      int key = collapse_key(data[34:32], data[38:35]);
      logic [2:0] peer = data[41:39];
      rre_page p;
      if (!collapse_page.exists(key) || collapse_page[key] != page) return 1'b0;
      if (!pages.exists(page)) return 1'b0;
      p = pages[page];
      return p.open && data[43:42] == p.inv_epoch && p.sent[peer] && !p.acked[peer];
    endfunction

    // An acknowledgment either clears a pending peer or is dropped as stray.
    function bit observe_ack(logic [47:0] data, longint edge_now);
      now = edge_now;
      if (ack_would_count(data)) begin
        pages[data[31:0]].acked[data[41:39]] = 1'b1;
        valid_acks++;
        return 1'b1;
      end
      stray_seen++;
      error_stray = 1'b1;
      if (stray_acks < 16'hFFFF) stray_acks++;
      return 1'b0;
    endfunction

    // QUERIES
    function int outstanding();
      return link_open[0].num() + link_open[1].num() + hub_open.num();
    endfunction

    function longint head_accepted(logic [31:0] page);
      if (pages.exists(page) && pages[page].writes.size() > 0) return pages[page].writes[0].accepted;
      return -1;
    endfunction

    function logic [7:0] sharers_of(logic [31:0] page);
      int dw = find_dir(page[2:0], page[10:3], page[31:11]);
      if (dw < 0) return 8'h00;
      return dir[page[2:0]][page[10:3]][dw].sharers;
    endfunction

    function logic [2:0] state_of(logic [31:0] page);
      int dw = find_dir(page[2:0], page[10:3], page[31:11]);
      if (dw < 0) return DIR_INVALID;
      return dir[page[2:0]][page[10:3]][dw].state;
    endfunction

    function void report(string name);
      $display("%s: %0d reads (%0d grants, %0d replicas, %0d READ_HOME for a replica behind a grant), %0d writes (%0d same-cycle ties), %0d invalidations, %0d acknowledgments, %0d stray, %0d unknown opcodes",
               name, reads_done, grants, replicas, homes_for_replica, writes_done, ties, invalidations, valid_acks, stray_seen,
               unknown_done);
    endfunction

  endclass

endpackage
