// Pending-write table: one entry per write from its lookup until its completion handshake.
module slice_pw_table
  import rre_pkg::*;
#(
  parameter int PW_ENTRIES = PW_ENTRIES_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ALLOCATION
  input  logic                       allocate,
  input  logic [SPAGE_BITS-1:0]      allocate_page,
  input  logic [2:0]                 allocate_peer,
  input  logic                       allocate_hub,
  input  logic [15:0]                allocate_tag,
  input  logic                       allocate_port,
  output logic                       free_any,
  output logic [ENTRY_BITS-1:0]      free_entry,

  // SAME-PAGE SEARCH
  input  logic                       search,
  input  logic [SPAGE_BITS-1:0]      search_page,
  output logic                       older_write,

  // DECISION
  input  logic                       decide,
  input  logic [ENTRY_BITS-1:0]      decide_entry,
  input  logic                       decide_first,
  input  logic                       decide_wait,
  input  logic                       decide_collapse,
  input  logic                       decide_writer_sharer,
  input  logic                       decide_done,

  // RELEASE OR REPLAY CANDIDATE
  output logic                       candidate_valid,
  output logic                       candidate_release,
  output logic [ENTRY_BITS-1:0]      candidate_entry,
  output logic [SPAGE_BITS-1:0]      candidate_page,
  output logic [2:0]                 candidate_peer,
  output logic                       candidate_hub,
  output logic [15:0]                candidate_tag,
  output logic                       candidate_port,
  output logic                       candidate_writer_sharer,
  input  logic                       candidate_take,

  // RELEASES AND COMPLETIONS
  input  logic                       release_valid,
  input  logic [ENTRY_BITS-1:0]      release_entry,
  input  logic [2:0]                 free_valid,
  input  logic [2:0][ENTRY_BITS-1:0] free_entries
);

  localparam int DATA_WIDTH = SPAGE_BITS + 3 + 1 + 16 + 1;
  localparam int INDEX_RANGE = 1 << ENTRY_BITS;

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_LOOKUP = 3'd1;     // lookup, replay or release in the pipeline
  localparam logic [2:0] STATE_WAIT = 3'd2;       // behind an older write to the page
  localparam logic [2:0] STATE_REPLAY = 3'd3;     // older write freed, replay not yet issued
  localparam logic [2:0] STATE_COLLAPSE = 3'd4;   // collapse open, awaiting its release
  localparam logic [2:0] STATE_RELEASE = 3'd5;    // release received, lookup not yet issued
  localparam logic [2:0] STATE_DONE = 3'd6;       // completed, awaiting the port handshake

  logic [2:0]            state [PW_ENTRIES];
  logic [ENTRY_BITS-1:0] predecessor [PW_ENTRIES];
  logic [PW_ENTRIES-1:0] tail;                    // youngest entry of its page
  logic [PW_ENTRIES-1:0] writer_sharer;
  logic [PW_ENTRIES-1:0] match;
  logic [DATA_WIDTH-1:0] data [PW_ENTRIES];

  logic [PW_ENTRIES-1:0] holding;
  logic [INDEX_RANGE-1:0] holding_by_index;
  logic [PW_ENTRIES-1:0] freeing;
  logic [PW_ENTRIES-1:0] free_first;
  logic [ENTRY_BITS-1:0] match_entry;

  // ENTRY DATA
  for (genvar e = 0; e < PW_ENTRIES; e++) begin : g_data
    slice_gated_register #(.WIDTH(DATA_WIDTH)) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (allocate && free_first[e]),
      .d       ({allocate_page, allocate_peer, allocate_hub, allocate_tag, allocate_port}),
      .q       (data[e])
    );
  end

  // OCCUPANCY
  always_comb begin
    holding_by_index = '0;
    for (int e = 0; e < PW_ENTRIES; e++) begin
      holding[e] = (state[e] != STATE_FREE);
      holding_by_index[e] = holding[e];
    end
  end

  always_comb begin
    free_first = '0;
    free_entry = '0;
    for (int e = PW_ENTRIES - 1; e >= 0; e--) begin
      if (!holding[e]) begin
        free_first = '0;
        free_first[e] = 1'b1;
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign free_any = !(&holding);

  // COMPLETIONS
  always_comb begin
    for (int e = 0; e < PW_ENTRIES; e++) begin
      freeing[e] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (free_valid[k] && free_entries[k] == ENTRY_BITS'(e)) begin
          freeing[e] = (state[e] == STATE_DONE);
        end
      end
    end
  end

  // SAME-PAGE SEARCH
  // The match is taken in the compare cycle and qualified again in the decision cycle, because
  // the matched entry can complete its handshake in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else if (search) begin
      for (int e = 0; e < PW_ENTRIES; e++) begin
        match[e] <= tail[e] && (data[e][DATA_WIDTH-1 -: SPAGE_BITS] == search_page);
      end
    end
  end

  assign older_write = |(match & tail & ~freeing);

  always_comb begin
    match_entry = '0;
    for (int e = 0; e < PW_ENTRIES; e++) begin
      if (match[e]) begin
        match_entry = match_entry | ENTRY_BITS'(e);
      end
    end
  end

  // CANDIDATE
  logic [PW_ENTRIES-1:0] taken;
  logic [PW_ENTRIES-1:0] release_ready;
  logic [PW_ENTRIES-1:0] replay_ready;
  logic [PW_ENTRIES-1:0] pick;
  logic                  pick_release;

  // The register is one cycle behind the states. That is safe because a slot is taken at most
  // every second cycle, and the register catches up in between.
  always_comb begin
    for (int e = 0; e < PW_ENTRIES; e++) begin
      taken[e] = candidate_take && candidate_entry == ENTRY_BITS'(e);
      release_ready[e] = (state[e] == STATE_RELEASE);
      replay_ready[e] = (state[e] == STATE_REPLAY);
    end
  end

  always_comb begin
    pick = '0;
    pick_release = |release_ready;
    for (int e = PW_ENTRIES - 1; e >= 0; e--) begin
      if (pick_release ? release_ready[e] : replay_ready[e]) begin
        pick = '0;
        pick[e] = 1'b1;
      end
    end
  end

  logic [ENTRY_BITS-1:0] pick_entry;
  logic [DATA_WIDTH-1:0] pick_data;
  logic                  pick_writer_sharer;

  always_comb begin
    pick_entry = '0;
    pick_data = '0;
    pick_writer_sharer = 1'b0;
    for (int e = 0; e < PW_ENTRIES; e++) begin
      if (pick[e]) begin
        pick_entry = pick_entry | ENTRY_BITS'(e);
        pick_data = pick_data | data[e];
        pick_writer_sharer = pick_writer_sharer | writer_sharer[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_release <= 1'b0;
      candidate_entry <= '0;
    end else begin
      candidate_valid <= |pick;
      candidate_release <= pick_release;
      candidate_entry <= pick_entry;
    end
  end

  always_ff @(posedge clk) begin
    {candidate_page, candidate_peer, candidate_hub, candidate_tag, candidate_port} <= pick_data;
    candidate_writer_sharer <= pick_writer_sharer;
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < PW_ENTRIES; e++) begin
        state[e] <= STATE_FREE;
        predecessor[e] <= '0;
      end
      tail <= '0;
      writer_sharer <= '0;
    end else begin
      for (int e = 0; e < PW_ENTRIES; e++) begin
        case (state[e])
          STATE_FREE: begin
            if (allocate && free_first[e]) begin
              state[e] <= STATE_LOOKUP;
              tail[e] <= 1'b0;
            end
          end
          STATE_LOOKUP: begin
            if (decide && decide_entry == ENTRY_BITS'(e)) begin
              if (decide_first) begin
                tail[e] <= 1'b1;
              end
              if (decide_wait) begin
                state[e] <= STATE_WAIT;
                predecessor[e] <= match_entry;
              end else if (decide_collapse) begin
                state[e] <= STATE_COLLAPSE;
                writer_sharer[e] <= decide_writer_sharer;
              end else if (decide_done) begin
                state[e] <= STATE_DONE;
              end
            end
          end
          STATE_WAIT: begin
            if (!holding_by_index[predecessor[e]]) begin
              state[e] <= STATE_REPLAY;
            end
          end
          STATE_REPLAY, STATE_RELEASE: begin
            if (taken[e]) begin
              state[e] <= STATE_LOOKUP;
            end
          end
          STATE_COLLAPSE: begin
            if (release_valid && release_entry == ENTRY_BITS'(e)) begin
              state[e] <= STATE_RELEASE;
            end
          end
          STATE_DONE: begin
            if (freeing[e]) begin
              state[e] <= STATE_FREE;
              tail[e] <= 1'b0;
            end
          end
          default: begin
            state[e] <= STATE_FREE;
          end
        endcase
        if (decide && decide_wait && match[e]) begin
          tail[e] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The slice's reset comes from a register of the top, which can start high for the first
  // edge after power-up, so the checks wait until the reset has been seen once.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  logic [INDEX_RANGE-1:0] lookup_by_index;
  logic [INDEX_RANGE-1:0] collapse_by_index;
  logic [INDEX_RANGE-1:0] done_by_index;

  always_comb begin
    lookup_by_index = '0;
    collapse_by_index = '0;
    done_by_index = '0;
    for (int e = 0; e < PW_ENTRIES; e++) begin
      lookup_by_index[e] = (state[e] == STATE_LOOKUP);
      collapse_by_index[e] = (state[e] == STATE_COLLAPSE);
      done_by_index[e] = (state[e] == STATE_DONE);
    end
  end

  decide_on_lookup: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    decide |-> lookup_by_index[decide_entry]);
  release_on_collapse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    release_valid |-> collapse_by_index[release_entry]);
  free_on_done_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    free_valid[0] |-> done_by_index[free_entries[0]]);
  free_on_done_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    free_valid[1] |-> done_by_index[free_entries[1]]);
  free_on_done_2: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    free_valid[2] |-> done_by_index[free_entries[2]]);
  one_tail_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(match));
  allocate_when_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    allocate |-> free_any);

  logic [INDEX_RANGE-1:0] ready_by_index;

  always_comb begin
    ready_by_index = '0;
    for (int e = 0; e < PW_ENTRIES; e++) begin
      ready_by_index[e] = release_ready[e] || replay_ready[e];
    end
  end

  take_ready_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    candidate_take |-> ready_by_index[candidate_entry]);
`endif

endmodule
