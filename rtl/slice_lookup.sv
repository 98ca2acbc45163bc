// Lookup pipeline of a slice: slot choice, SRAM read, compare, decision, write-back and sweeps.
module slice_lookup
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // CONFIGURATION
  input  logic [7:0]            threshold_less_one,
  input  logic                  threshold_zero,
  input  logic                  threshold_le_one,
  input  logic [15:0]           age_interval,
  output logic                  init_done,

  // INPUT QUEUE HEAD
  input  logic                  head_valid,
  input  logic                  head_hub,
  input  logic [SPAGE_BITS-1:0] head_page,
  input  logic [1:0]            head_class,
  input  logic [2:0]            head_peer,
  input  logic [15:0]           head_tag,
  input  logic                  head_port,
  output logic                  head_pop,

  // PENDING-WRITE TABLE
  input  logic                  free_any,
  input  logic [ENTRY_BITS-1:0] free_entry,
  output logic                  allocate,
  input  logic                  candidate_valid,
  input  logic                  candidate_release,
  input  logic [ENTRY_BITS-1:0] candidate_entry,
  input  logic [SPAGE_BITS-1:0] candidate_page,
  input  logic [2:0]            candidate_peer,
  input  logic                  candidate_hub,
  input  logic [15:0]           candidate_tag,
  input  logic                  candidate_port,
  input  logic                  candidate_writer_sharer,
  output logic                  candidate_take,
  output logic                  search,
  output logic [SPAGE_BITS-1:0] search_page,
  input  logic                  older_write,
  input  logic [7:0]            grant_pending,
  output logic                  table_decide,
  output logic [ENTRY_BITS-1:0] table_entry,
  output logic                  table_first,
  output logic                  table_wait,
  output logic                  table_collapse,
  output logic                  table_writer_sharer,
  output logic                  table_done,

  // OUTPUT QUEUE ROOM
  input  logic [1:0]            rsp_room_one,
  input  logic [1:0]            rsp_room_two,
  input  logic                  hrel_room_one,
  input  logic                  hrel_room_two,
  input  logic                  col_room_one,
  input  logic                  col_room_two,

  // RESULTS
  output logic                  rsp_push,
  output logic                  result_port,
  output logic [3:0]            result_code,
  output logic [2:0]            result_peer,
  output logic [15:0]           result_tag,
  output logic [SPAGE_BITS-1:0] result_page,
  output logic                  result_write,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic                  hrel_push,
  output logic                  col_push,
  output logic [7:0]            collapse_peers,

  // SRAMS
  output logic                  filter_enable,
  output logic                  filter_write,
  output logic [SET_BITS-1:0]   filter_address,
  output logic [127:0]          filter_write_data,
  input  logic [127:0]          filter_read_data,
  output logic                  directory_enable,
  output logic                  directory_write,
  output logic [SET_BITS-1:0]   directory_address,
  output logic [127:0]          directory_write_data,
  input  logic [127:0]          directory_read_data
);

  localparam int STAGE_WIDTH = SPAGE_BITS + 3 + 1 + 16 + 1 + ENTRY_BITS + 1;
  localparam int FLAG_WIDTH = 4 + 1 + 1 + 1 + 4 + 4 + 1 + 1 + 1 + 8 + 1;

  // PHASE
  // Reads take the edge that ends a read cycle, writes the edge that ends the cycle after it.
  logic read_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= !read_cycle;
    end
  end

  // RESET SWEEP
  logic                sweep_last;
  logic [SET_BITS-1:0] sweep_set;
  logic                sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      sweep_last <= 1'b0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      if (read_cycle && !sweep_last) begin
        sweep_set <= sweep_set + 1'b1;
        sweep_last <= (sweep_set == '1);
      end
      if (!read_cycle && sweep_last) begin
        init_done <= 1'b1;
      end
    end
  end

  assign sweeping = !init_done && !sweep_last;

  // STAGE REGISTERS
  logic                  issued_valid;
  logic                  issued_read;
  logic                  issued_write;
  logic                  issued_error;
  logic                  issued_release;
  logic                  issued_age;
  logic                  issued_replay;
  logic [SPAGE_BITS-1:0] issued_page;
  logic [2:0]            issued_peer;
  logic                  issued_hub;
  logic [15:0]           issued_tag;
  logic                  issued_port;
  logic [ENTRY_BITS-1:0] issued_entry;
  logic                  issued_writer_sharer;

  logic                  compared_valid;
  logic                  compared_read;
  logic                  compared_write;
  logic                  compared_error;
  logic                  compared_release;
  logic                  compared_age;
  logic                  compared_replay;
  logic [SPAGE_BITS-1:0] compared_page;
  logic [2:0]            compared_peer;
  logic                  compared_hub;
  logic [15:0]           compared_tag;
  logic                  compared_port;
  logic [ENTRY_BITS-1:0] compared_entry;
  logic                  compared_writer_sharer;
  logic [127:0]          compared_filter_row;
  logic [127:0]          compared_directory_row;

  logic                  decide_filter_write;
  logic [127:0]          decide_filter_row;
  logic                  decide_directory_write;
  logic [127:0]          decide_directory_row;

  logic                  write_back_filter_write;
  logic                  write_back_directory_write;
  logic [SET_BITS-1:0]   write_back_set;
  logic [127:0]          write_back_filter_row;
  logic [127:0]          write_back_directory_row;

  // AGING TIMER
  logic [15:0]         age_count;
  logic                age_due;
  logic [SET_BITS-1:0] age_set;
  logic                select_age;

  always_ff @(posedge clk) begin
    if (!rst_n || !init_done || age_interval == 16'd0) begin
      age_count <= '0;
      age_due <= 1'b0;
    end else if (age_count + 16'd1 >= age_interval) begin
      age_count <= '0;
      age_due <= 1'b1;
    end else begin
      age_count <= age_count + 16'd1;
      if (select_age) begin
        age_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_set <= '0;
    end else if (issued_valid && issued_age) begin
      age_set <= age_set + 1'b1;
    end
  end

  // SLOT CHOICE
  // Queue room is judged in the write cycle against the lookup that decides in the next read
  // cycle, and registered. Pushes happen only at read edges, and a pop that the flags miss only
  // delays a slot.
  logic [1:0] pending_rsp;
  logic       pending_hrel;
  logic       pending_col;
  logic [1:0] rsp_ok;
  logic       hrel_ok;
  logic       col_ok;
  logic       slot_open;
  logic       candidate_room;
  logic       head_read;
  logic       head_write;
  logic       head_error;
  logic       head_room;
  logic       candidate_eligible;
  logic       head_eligible;
  logic       select_candidate;
  logic       select_head;
  logic       select_any;
  logic       filter_read;
  logic       directory_read;
  logic [SPAGE_BITS-1:0] select_page;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pending_rsp[p] = issued_valid && (issued_port == p[0])
                       && (issued_read || issued_error
                           || ((issued_write || issued_release) && !issued_hub));
    end
  end

  assign pending_hrel = issued_valid && (issued_write || issued_release) && issued_hub;
  assign pending_col = issued_valid && issued_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ok <= '0;
      hrel_ok <= 1'b0;
      col_ok <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        rsp_ok[p] <= pending_rsp[p] ? rsp_room_two[p] : rsp_room_one[p];
      end
      hrel_ok <= pending_hrel ? hrel_room_two : hrel_room_one;
      col_ok <= pending_col ? col_room_two : col_room_one;
    end
  end

  assign slot_open = read_cycle && init_done;

  assign candidate_room = (candidate_hub ? hrel_ok : rsp_ok[candidate_port])
                          && (candidate_release || col_ok);

  assign head_write = head_hub || head_class == CLASS_WRITE;
  assign head_read = !head_hub && head_class == CLASS_READ;
  assign head_error = !head_write && !head_read;
  assign head_room = (head_hub ? hrel_ok : rsp_ok[head_port]) && (!head_write || col_ok);

  assign select_candidate = slot_open && candidate_eligible;
  assign select_head = slot_open && !candidate_eligible && head_eligible;
  assign select_age = slot_open && !candidate_eligible && !head_eligible && age_due;
  assign select_any = select_candidate || select_head || select_age;

  assign candidate_take = select_candidate;
  assign head_pop = select_head;
  assign allocate = select_head && head_write;

  // The page mux is steered by the eligibility of each source alone, not by the full priority,
  // to keep the path to the SRAM address short. It gives the same page whenever a slot is taken.
  assign candidate_eligible = candidate_valid && candidate_room;
  assign head_eligible = head_valid && free_any && head_room;

  always_comb begin
    if (candidate_eligible) begin
      select_page = candidate_page;
    end else if (head_eligible) begin
      select_page = head_page;
    end else begin
      select_page = {{(SPAGE_BITS - SET_BITS){1'b0}}, age_set};
    end
  end

  assign filter_read = select_age || (select_head && !head_error)
                       || (select_candidate && !candidate_release);
  assign directory_read = (select_head && !head_error) || select_candidate;

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_read <= 1'b0;
      issued_write <= 1'b0;
      issued_error <= 1'b0;
      issued_release <= 1'b0;
      issued_age <= 1'b0;
      issued_replay <= 1'b0;
    end else begin
      issued_valid <= select_any;
      issued_read <= select_head && head_read;
      issued_write <= (select_head && head_write) || (select_candidate && !candidate_release);
      issued_error <= select_head && head_error;
      issued_release <= select_candidate && candidate_release;
      issued_age <= select_age;
      issued_replay <= select_candidate && !candidate_release;
    end
  end

  slice_gated_register #(.WIDTH(STAGE_WIDTH)) u_issued_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (select_any),
    .d       (select_candidate
              ? {select_page, candidate_peer, candidate_hub, candidate_tag, candidate_port,
                 candidate_entry, candidate_writer_sharer}
              : {select_page, head_peer, head_hub, head_tag, head_port, free_entry, 1'b0}),
    .q       ({issued_page, issued_peer, issued_hub, issued_tag, issued_port, issued_entry,
               issued_writer_sharer})
  );

  // BYPASS AND COMPARE
  // The rows still waiting in the write-back register replace those read from the set that it is
  // about to write. The selects are registered at the read edge, one copy per way to keep the
  // fan-out at 32, and leave one mux level between the SRAM outputs and the compare.
  logic [3:0]   filter_bypass;
  logic [3:0]   directory_bypass;
  logic         same_set;
  logic [127:0] filter_row;
  logic [127:0] directory_row;

  assign same_set = (select_page[SET_BITS-1:0] == compared_page[SET_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_bypass <= '0;
      directory_bypass <= '0;
    end else begin
      filter_bypass <= {4{select_any && same_set && decide_filter_write}};
      directory_bypass <= {4{select_any && same_set && decide_directory_write}};
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      filter_row[32*w +: 32] = filter_bypass[w] ? write_back_filter_row[32*w +: 32]
                                                : filter_read_data[32*w +: 32];
      directory_row[32*w +: 32] = directory_bypass[w] ? write_back_directory_row[32*w +: 32]
                                                      : directory_read_data[32*w +: 32];
    end
  end

  logic [3:0] compare_filter_hit;
  logic [3:0] compare_filter_select;
  logic       compare_filter_found;
  logic       compare_found_meets;
  logic       compare_found_age_zero;
  logic [3:0] compare_directory_hit;
  logic [3:0] compare_directory_free;
  logic       compare_directory_free_any;
  logic       compare_directory_shared;
  logic       compare_directory_collapsing;
  logic [7:0] compare_directory_sharers;
  logic       compare_directory_replica;

  slice_compare u_compare (
    .filter_row           (filter_row),
    .directory_row        (directory_row),
    .tag                  (issued_page[SPAGE_BITS-1 -: TAG_BITS]),
    .peer                 (issued_peer),
    .threshold_less_one   (threshold_less_one),
    .threshold_zero       (threshold_zero),
    .filter_hit           (compare_filter_hit),
    .filter_select        (compare_filter_select),
    .filter_found         (compare_filter_found),
    .found_meets          (compare_found_meets),
    .found_age_zero       (compare_found_age_zero),
    .directory_hit        (compare_directory_hit),
    .directory_free       (compare_directory_free),
    .directory_free_any   (compare_directory_free_any),
    .directory_shared     (compare_directory_shared),
    .directory_collapsing (compare_directory_collapsing),
    .directory_sharers    (compare_directory_sharers),
    .directory_replica    (compare_directory_replica)
  );

  // Reads search the table too, because no grant may be given while a write to
  // the page holds an entry.
  assign search = issued_valid && (issued_read || (issued_write && !issued_replay));
  assign search_page = issued_page;

  // COMPARE REGISTER
  logic [3:0] compared_filter_select;
  logic       compared_filter_found;
  logic       compared_found_meets;
  logic       compared_found_age_zero;
  logic [3:0] compared_directory_hit;
  logic [3:0] compared_directory_free;
  logic       compared_directory_free_any;
  logic       compared_directory_shared;
  logic       compared_directory_collapsing;
  logic [7:0] compared_directory_sharers;
  logic       compared_directory_replica;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
      compared_read <= 1'b0;
      compared_write <= 1'b0;
      compared_error <= 1'b0;
      compared_release <= 1'b0;
      compared_age <= 1'b0;
      compared_replay <= 1'b0;
    end else begin
      compared_valid <= issued_valid;
      compared_read <= issued_read;
      compared_write <= issued_write;
      compared_error <= issued_error;
      compared_release <= issued_release;
      compared_age <= issued_age;
      compared_replay <= issued_replay;
    end
  end

  slice_gated_register #(.WIDTH(STAGE_WIDTH + FLAG_WIDTH + 256)) u_compared_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issued_valid),
    .d       ({issued_page, issued_peer, issued_hub, issued_tag, issued_port, issued_entry,
               issued_writer_sharer,
               compare_filter_select, compare_filter_found,
               compare_found_meets, compare_found_age_zero, compare_directory_hit,
               compare_directory_free, compare_directory_free_any, compare_directory_shared,
               compare_directory_collapsing, compare_directory_sharers,
               compare_directory_replica, filter_row, directory_row}),
    .q       ({compared_page, compared_peer, compared_hub, compared_tag, compared_port,
               compared_entry, compared_writer_sharer,
               compared_filter_select, compared_filter_found,
               compared_found_meets, compared_found_age_zero, compared_directory_hit,
               compared_directory_free, compared_directory_free_any, compared_directory_shared,
               compared_directory_collapsing, compared_directory_sharers,
               compared_directory_replica, compared_filter_row, compared_directory_row})
  );

  // DECISION
  slice_decide u_decide (
    .valid                (compared_valid),
    .is_read              (compared_read),
    .is_write             (compared_write),
    .is_error             (compared_error),
    .is_release           (compared_release),
    .is_age               (compared_age),
    .is_replay            (compared_replay),
    .tag                  (compared_page[SPAGE_BITS-1 -: TAG_BITS]),
    .peer                 (compared_peer),
    .hub                  (compared_hub),
    .writer_sharer        (compared_writer_sharer),
    .threshold_le_one     (threshold_le_one),
    .older_write          (older_write),
    .grant_pending        (grant_pending[compared_peer]),
    .filter_row           (compared_filter_row),
    .directory_row        (compared_directory_row),
    .filter_select        (compared_filter_select),
    .filter_found         (compared_filter_found),
    .found_meets          (compared_found_meets),
    .found_age_zero       (compared_found_age_zero),
    .directory_hit        (compared_directory_hit),
    .directory_free       (compared_directory_free),
    .directory_free_any   (compared_directory_free_any),
    .directory_shared     (compared_directory_shared),
    .directory_collapsing (compared_directory_collapsing),
    .directory_sharers    (compared_directory_sharers),
    .directory_replica    (compared_directory_replica),
    .filter_write         (decide_filter_write),
    .filter_new_row       (decide_filter_row),
    .directory_write      (decide_directory_write),
    .directory_new_row    (decide_directory_row),
    .respond              (rsp_push),
    .response_code        (result_code),
    .response_write       (result_write),
    .hub_release          (hrel_push),
    .collapse             (col_push),
    .collapse_peers       (collapse_peers),
    .table_decide         (table_decide),
    .table_first          (table_first),
    .table_wait           (table_wait),
    .table_collapse       (table_collapse),
    .table_writer_sharer  (table_writer_sharer),
    .table_done           (table_done)
  );

  assign table_entry = compared_entry;
  assign result_port = compared_port;
  assign result_peer = compared_peer;
  assign result_tag = compared_tag;
  assign result_page = compared_page;
  assign result_entry = compared_entry;

  // WRITE-BACK REGISTER
  // Loaded at read edges and cleared at write edges. Its write flags are high only in the cycle
  // before the write edge. The reset sweep loads it with zero rows.
  logic write_back_load;

  assign write_back_load = read_cycle
                           && (sweeping || decide_filter_write || decide_directory_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_filter_write <= 1'b0;
      write_back_directory_write <= 1'b0;
    end else if (read_cycle) begin
      write_back_filter_write <= sweeping || decide_filter_write;
      write_back_directory_write <= sweeping || decide_directory_write;
    end else begin
      write_back_filter_write <= 1'b0;
      write_back_directory_write <= 1'b0;
    end
  end

  slice_gated_register #(.WIDTH(SET_BITS + 256)) u_write_back_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_back_load),
    .d       (sweeping ? {sweep_set, 256'd0}
                       : {compared_page[SET_BITS-1:0], decide_filter_row, decide_directory_row}),
    .q       ({write_back_set, write_back_filter_row, write_back_directory_row})
  );

  // SRAM PORTS
  assign filter_enable = (read_cycle && filter_read) || write_back_filter_write;
  assign filter_write = write_back_filter_write;
  assign filter_address = read_cycle ? select_page[SET_BITS-1:0] : write_back_set;
  assign filter_write_data = write_back_filter_row;
  assign directory_enable = (read_cycle && directory_read) || write_back_directory_write;
  assign directory_write = write_back_directory_write;
  assign directory_address = read_cycle ? select_page[SET_BITS-1:0] : write_back_set;
  assign directory_write_data = write_back_directory_row;

`ifndef SYNTHESIS
  // CHECKS
  // The slice's reset comes from a register of the top, which can start high for the first
  // edge after power-up, so the checks wait until the reset has been seen once.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  no_collapsing_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (compared_valid && compared_write && (compared_replay || !older_write))
    |-> !compared_directory_collapsing);
  release_finds_collapse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (compared_valid && compared_release) |-> compared_directory_collapsing);
  one_filter_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (issued_valid && (issued_read || issued_write)) |-> $onehot0(compare_filter_hit));
  bypass_matches_write_back: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    issued_valid
    |-> (filter_bypass[0]
         == (write_back_filter_write && write_back_set == issued_page[SET_BITS-1:0]))
        && (directory_bypass[0]
            == (write_back_directory_write && write_back_set == issued_page[SET_BITS-1:0])));
  one_directory_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (issued_valid && (issued_read || issued_write || issued_release))
    |-> $onehot0(compare_directory_hit));
`endif

endmodule
