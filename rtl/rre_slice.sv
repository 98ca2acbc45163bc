// One address-interleaved slice: input queues, lookup pipeline, pending-write table and output queues.
module rre_slice
  import rre_pkg::*;
#(
  parameter int PW_ENTRIES = PW_ENTRIES_DEFAULT
) (
  input  logic                  clk,
  input  logic                  rst_n,             // synchronous, registered in the top
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,

  // CONFIGURATION
  input  logic [7:0]            cfg_threshold,
  input  logic [15:0]           cfg_age_interval,
  output logic                  init_done,

  // LINK REQUESTS
  input  logic                  lreq_valid,
  input  logic [SPAGE_BITS-1:0] lreq_page,          // page[31:3]
  input  logic [1:0]            lreq_class,
  input  logic [2:0]            lreq_peer,
  input  logic [15:0]           lreq_tag,
  input  logic                  lreq_port,
  output logic                  lreq_credit,

  // HUB NOTICES
  input  logic                  hreq_valid,
  input  logic [SPAGE_BITS-1:0] hreq_page,
  input  logic [15:0]           hreq_tag,
  output logic                  hreq_credit,

  // RESPONSES
  output logic                  rsp_valid,
  output logic                  rsp_port,
  output logic [3:0]            rsp_code,
  output logic [2:0]            rsp_peer,
  output logic [15:0]           rsp_tag,
  output logic [SPAGE_BITS-1:0] rsp_page,
  output logic                  rsp_write,
  output logic [ENTRY_BITS-1:0] rsp_entry,
  input  logic                  rsp0_credit,
  input  logic                  rsp1_credit,
  input  logic                  rsp0_done,          // a response of this slice left link_rsp0
  input  logic                  rsp0_done_write,
  input  logic [ENTRY_BITS-1:0] rsp0_done_entry,
  input  logic                  rsp1_done,
  input  logic                  rsp1_done_write,
  input  logic [ENTRY_BITS-1:0] rsp1_done_entry,

  // HUB RELEASES
  output logic                  hrel_valid,
  output logic [SPAGE_BITS-1:0] hrel_page,
  output logic [15:0]           hrel_tag,
  output logic [ENTRY_BITS-1:0] hrel_entry,
  input  logic                  hrel_credit,
  input  logic                  hrel_done,
  input  logic [ENTRY_BITS-1:0] hrel_done_entry,

  // COLLAPSES
  output logic                  col_valid,
  output logic [SPAGE_BITS-1:0] col_page,
  output logic [7:0]            col_peers,
  output logic [ENTRY_BITS-1:0] col_entry,
  input  logic                  col_credit,
  input  logic                  rel_valid,
  input  logic [ENTRY_BITS-1:0] rel_entry
);

  localparam int RSP_DEPTH = 4;
  localparam int HREL_DEPTH = 2;
  localparam int COL_DEPTH = 2;

  // PORT REGISTERS
  logic                  reset_n;
  logic [7:0]            threshold;
  logic [15:0]           age_interval;
  logic [7:0]            threshold_less_one;
  logic                  threshold_zero;
  logic                  threshold_le_one;
  logic [1:0]            rsp_credit_return;
  logic                  hrel_credit_return;
  logic                  col_credit_return;
  logic [1:0]            rsp_completed;
  logic [1:0]            rsp_completed_write;
  logic [1:0][ENTRY_BITS-1:0] rsp_completed_entry;
  logic                  hrel_completed;
  logic [ENTRY_BITS-1:0] hrel_completed_entry;
  logic                  release_valid;
  logic [ENTRY_BITS-1:0] release_entry;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Configuration is static between register writes. Its derived values take a second register.
  always_ff @(posedge clk) begin
    threshold <= cfg_threshold;
    age_interval <= cfg_age_interval;
    threshold_less_one <= threshold - 8'd1;
    threshold_zero <= (threshold == 8'd0);
    threshold_le_one <= (threshold <= 8'd1);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_credit_return <= '0;
      hrel_credit_return <= 1'b0;
      col_credit_return <= 1'b0;
      rsp_completed <= '0;
      rsp_completed_write <= '0;
      rsp_completed_entry <= '0;
      hrel_completed <= 1'b0;
      hrel_completed_entry <= '0;
      release_valid <= 1'b0;
      release_entry <= '0;
    end else begin
      rsp_credit_return <= {rsp1_credit, rsp0_credit};
      hrel_credit_return <= hrel_credit;
      col_credit_return <= col_credit;
      rsp_completed <= {rsp1_done, rsp0_done};
      rsp_completed_write <= {rsp1_done_write, rsp0_done_write};
      rsp_completed_entry <= {rsp1_done_entry, rsp0_done_entry};
      hrel_completed <= hrel_done;
      hrel_completed_entry <= hrel_done_entry;
      release_valid <= rel_valid;
      release_entry <= rel_entry;
    end
  end

  // INPUT QUEUES
  logic                  head_valid;
  logic                  head_hub;
  logic [SPAGE_BITS-1:0] head_page;
  logic [1:0]            head_class;
  logic [2:0]            head_peer;
  logic [15:0]           head_tag;
  logic                  head_port;
  logic                  head_pop;

  slice_input_queues u_input_queues (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .lreq_valid  (lreq_valid),
    .lreq_page   (lreq_page),
    .lreq_class  (lreq_class),
    .lreq_peer   (lreq_peer),
    .lreq_tag    (lreq_tag),
    .lreq_port   (lreq_port),
    .lreq_credit (lreq_credit),
    .hreq_valid  (hreq_valid),
    .hreq_page   (hreq_page),
    .hreq_tag    (hreq_tag),
    .hreq_credit (hreq_credit),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_hub    (head_hub),
    .head_page   (head_page),
    .head_class  (head_class),
    .head_peer   (head_peer),
    .head_tag    (head_tag),
    .head_port   (head_port)
  );

  // PENDING-WRITE TABLE
  logic                  free_any;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  allocate;
  logic                  search;
  logic [SPAGE_BITS-1:0] search_page;
  logic                  older_write;
  logic                  table_decide;
  logic [ENTRY_BITS-1:0] table_entry;
  logic                  table_first;
  logic                  table_wait;
  logic                  table_collapse;
  logic                  table_writer_sharer;
  logic                  table_done;
  logic                  candidate_valid;
  logic                  candidate_release;
  logic [ENTRY_BITS-1:0] candidate_entry;
  logic [SPAGE_BITS-1:0] candidate_page;
  logic [2:0]            candidate_peer;
  logic                  candidate_hub;
  logic [15:0]           candidate_tag;
  logic                  candidate_port;
  logic                  candidate_writer_sharer;
  logic                  candidate_take;

  slice_pw_table #(
    .PW_ENTRIES (PW_ENTRIES)
  ) u_pw_table (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .scan_en                 (scan_en),
    .allocate                (allocate),
    .allocate_page           (head_page),
    .allocate_peer           (head_peer),
    .allocate_hub            (head_hub),
    .allocate_tag            (head_tag),
    .allocate_port           (head_port),
    .free_any                (free_any),
    .free_entry              (free_entry),
    .search                  (search),
    .search_page             (search_page),
    .older_write             (older_write),
    .decide                  (table_decide),
    .decide_entry            (table_entry),
    .decide_first            (table_first),
    .decide_wait             (table_wait),
    .decide_collapse         (table_collapse),
    .decide_writer_sharer    (table_writer_sharer),
    .decide_done             (table_done),
    .candidate_valid         (candidate_valid),
    .candidate_release       (candidate_release),
    .candidate_entry         (candidate_entry),
    .candidate_page          (candidate_page),
    .candidate_peer          (candidate_peer),
    .candidate_hub           (candidate_hub),
    .candidate_tag           (candidate_tag),
    .candidate_port          (candidate_port),
    .candidate_writer_sharer (candidate_writer_sharer),
    .candidate_take          (candidate_take),
    .release_valid           (release_valid),
    .release_entry           (release_entry),
    .free_valid              ({hrel_completed, rsp_completed & rsp_completed_write}),
    .free_entries            ({hrel_completed_entry, rsp_completed_entry})
  );

  // LOOKUP PIPELINE
  logic [1:0]            rsp_room_one;
  logic [1:0]            rsp_room_two;
  logic                  hrel_room_one;
  logic                  hrel_room_two;
  logic                  col_room_one;
  logic                  col_room_two;
  logic [7:0]            grant_pending;
  logic                  rsp_push;
  logic                  hrel_push;
  logic                  col_push;
  logic                  result_port;
  logic [3:0]            result_code;
  logic [2:0]            result_peer;
  logic [15:0]           result_tag;
  logic [SPAGE_BITS-1:0] result_page;
  logic                  result_write;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [7:0]            collapse_peers;
  logic                  filter_enable;
  logic                  filter_write;
  logic [SET_BITS-1:0]   filter_address;
  logic [127:0]          filter_write_data;
  logic [127:0]          filter_read_data;
  logic                  directory_enable;
  logic                  directory_write;
  logic [SET_BITS-1:0]   directory_address;
  logic [127:0]          directory_write_data;
  logic [127:0]          directory_read_data;

  slice_lookup u_lookup (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .scan_en                 (scan_en),
    .threshold_less_one      (threshold_less_one),
    .threshold_zero          (threshold_zero),
    .threshold_le_one        (threshold_le_one),
    .age_interval            (age_interval),
    .init_done               (init_done),
    .head_valid              (head_valid),
    .head_hub                (head_hub),
    .head_page               (head_page),
    .head_class              (head_class),
    .head_peer               (head_peer),
    .head_tag                (head_tag),
    .head_port               (head_port),
    .head_pop                (head_pop),
    .free_any                (free_any),
    .free_entry              (free_entry),
    .allocate                (allocate),
    .candidate_valid         (candidate_valid),
    .candidate_release       (candidate_release),
    .candidate_entry         (candidate_entry),
    .candidate_page          (candidate_page),
    .candidate_peer          (candidate_peer),
    .candidate_hub           (candidate_hub),
    .candidate_tag           (candidate_tag),
    .candidate_port          (candidate_port),
    .candidate_writer_sharer (candidate_writer_sharer),
    .candidate_take          (candidate_take),
    .search                  (search),
    .search_page             (search_page),
    .older_write             (older_write),
    .grant_pending           (grant_pending),
    .table_decide            (table_decide),
    .table_entry             (table_entry),
    .table_first             (table_first),
    .table_wait              (table_wait),
    .table_collapse          (table_collapse),
    .table_writer_sharer     (table_writer_sharer),
    .table_done              (table_done),
    .rsp_room_one            (rsp_room_one),
    .rsp_room_two            (rsp_room_two),
    .hrel_room_one           (hrel_room_one),
    .hrel_room_two           (hrel_room_two),
    .col_room_one            (col_room_one),
    .col_room_two            (col_room_two),
    .rsp_push                (rsp_push),
    .result_port             (result_port),
    .result_code             (result_code),
    .result_peer             (result_peer),
    .result_tag              (result_tag),
    .result_page             (result_page),
    .result_write            (result_write),
    .result_entry            (result_entry),
    .hrel_push               (hrel_push),
    .col_push                (col_push),
    .collapse_peers          (collapse_peers),
    .filter_enable           (filter_enable),
    .filter_write            (filter_write),
    .filter_address          (filter_address),
    .filter_write_data       (filter_write_data),
    .filter_read_data        (filter_read_data),
    .directory_enable        (directory_enable),
    .directory_write         (directory_write),
    .directory_address       (directory_address),
    .directory_write_data    (directory_write_data),
    .directory_read_data     (directory_read_data)
  );

  // SRAMS
  sram_256x64 u_filter_low (
    .clk        (clk),
    .enable     (filter_enable),
    .write      (filter_write),
    .addr       (filter_address),
    .write_data (filter_write_data[63:0]),
    .read_data  (filter_read_data[63:0])
  );

  sram_256x64 u_filter_high (
    .clk        (clk),
    .enable     (filter_enable),
    .write      (filter_write),
    .addr       (filter_address),
    .write_data (filter_write_data[127:64]),
    .read_data  (filter_read_data[127:64])
  );

  sram_256x128 u_directory (
    .clk        (clk),
    .enable     (directory_enable),
    .write      (directory_write),
    .addr       (directory_address),
    .write_data (directory_write_data),
    .read_data  (directory_read_data)
  );

  // OUTPUT QUEUES
  slice_output_queues #(
    .RSP_DEPTH  (RSP_DEPTH),
    .HREL_DEPTH (HREL_DEPTH),
    .COL_DEPTH  (COL_DEPTH)
  ) u_output_queues (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .rsp_push           (rsp_push),
    .hrel_push          (hrel_push),
    .col_push           (col_push),
    .result_port        (result_port),
    .result_code        (result_code),
    .result_peer        (result_peer),
    .result_tag         (result_tag),
    .result_page        (result_page),
    .result_write       (result_write),
    .result_entry       (result_entry),
    .collapse_peers     (collapse_peers),
    .rsp_room_one       (rsp_room_one),
    .rsp_room_two       (rsp_room_two),
    .hrel_room_one      (hrel_room_one),
    .hrel_room_two      (hrel_room_two),
    .col_room_one       (col_room_one),
    .col_room_two       (col_room_two),
    .rsp_credit_return  (rsp_credit_return),
    .hrel_credit_return (hrel_credit_return),
    .col_credit_return  (col_credit_return),
    .rsp_completed      (rsp_completed),
    .grant_pending      (grant_pending),
    .rsp_valid          (rsp_valid),
    .rsp_port           (rsp_port),
    .rsp_code           (rsp_code),
    .rsp_peer           (rsp_peer),
    .rsp_tag            (rsp_tag),
    .rsp_page           (rsp_page),
    .rsp_write          (rsp_write),
    .rsp_entry          (rsp_entry),
    .hrel_valid         (hrel_valid),
    .hrel_page          (hrel_page),
    .hrel_tag           (hrel_tag),
    .hrel_entry         (hrel_entry),
    .col_valid          (col_valid),
    .col_page           (col_page),
    .col_peers          (col_peers),
    .col_entry          (col_entry)
  );

  // SCAN
  // Chains are stitched in layout.
  assign scan_out = 2'b00;

  logic unused_scan;
  assign unused_scan = &{1'b0, scan_mode, scan_in};

endmodule
