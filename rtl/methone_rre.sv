// Top level of Methone-RRE: ingress, merges, ordering unit, hub interface, ring node, sensor and eight slices.
module methone_rre
  import rre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // LINK REQUESTS
  input  logic         link_req0_valid,
  output logic         link_req0_ready,
  input  logic [127:0] link_req0_data,
  input  logic         link_req1_valid,
  output logic         link_req1_ready,
  input  logic [127:0] link_req1_data,

  // LINK RESPONSES
  output logic         link_rsp0_valid,
  input  logic         link_rsp0_ready,
  output logic [95:0]  link_rsp0_data,
  output logic         link_rsp1_valid,
  input  logic         link_rsp1_ready,
  output logic [95:0]  link_rsp1_data,

  // INVALIDATIONS AND ACKNOWLEDGMENTS
  output logic         link_inv_valid,
  input  logic         link_inv_ready,
  output logic [95:0]  link_inv_data,
  output logic [7:0]   link_inv_peer_mask,
  input  logic         link_ack_valid,
  output logic         link_ack_ready,
  input  logic [47:0]  link_ack_data,

  // MEMORY HUB
  input  logic         hub_notice_valid,
  output logic         hub_notice_ready,
  input  logic [63:0]  hub_notice_data,
  output logic         hub_release_valid,
  input  logic         hub_release_ready,
  output logic [63:0]  hub_release_data,

  // REGISTER RING
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int SLICES = 8;
  localparam int PW_ENTRIES = PW_ENTRIES_DEFAULT;

  // RESETS
  logic              core_rst_n;
  logic              port_enable;
  logic [SLICES-1:0] slice_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_sync_n(core_rst_n)
  );

  // Every slice takes its reset from its own copy of one register, so all
  // slices leave reset on the same edge, one cycle after the top's logic.
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  // A second synchronizer with few loads closes the ports as soon as rst_n
  // asserts. The copy that resets the core logic is buffered to thousands of
  // flops and is too slow for the port output paths.
  reset_sync u_port_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_sync_n(port_enable)
  );

  // REGISTER RING
  logic [7:0]  sensor_cfg;
  logic [11:0] sensor_code;
  logic [7:0]  cfg_threshold;
  logic [15:0] cfg_age_interval;
  logic [7:0]  cfg_droop_hold;
  logic [1:0]  reset_epoch;
  logic        status_init_done;
  logic        droop_stall;
  logic        stray_ack_event;
  logic        unknown_op_event;

  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .sensor_cfg        (sensor_cfg),
    .sensor_code       (sensor_code),
    .cfg_threshold     (cfg_threshold),
    .cfg_age_interval  (cfg_age_interval),
    .cfg_droop_hold    (cfg_droop_hold),
    .reset_epoch       (reset_epoch),
    .status_init_done  (status_init_done),
    .status_droop_stall(droop_stall),
    .stray_ack_event   (stray_ack_event),
    .unknown_op_event  (unknown_op_event)
  );

  // SENSOR
  logic droop_alarm;

  droop_temp_sensor u_sensor (
    .ring_clk   (ring_clk),
    .cfg        (sensor_cfg),
    .code       (sensor_code),
    .droop_alarm(droop_alarm)
  );

  sensor_if u_sensor_if (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .droop_alarm   (droop_alarm),
    .cfg_droop_hold(cfg_droop_hold),
    .droop_stall   (droop_stall)
  );

  // SLICE CONFIGURATION AND STATUS
  logic [7:0]        slice_threshold;
  logic [15:0]       slice_age_interval;
  logic [SLICES-1:0] init_done;
  logic [SLICES-1:0] init_done_q;
  logic              ports_open;

  always_ff @(posedge clk) begin
    slice_threshold <= cfg_threshold;
    slice_age_interval <= cfg_age_interval;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done_q <= '0;
      ports_open <= 1'b0;
    end else begin
      init_done_q <= init_done;
      ports_open <= &init_done_q;
    end
  end

  assign status_init_done = ports_open;

  // INGRESS
  logic [SLICES-1:0]                 lreq_valid;
  logic [SLICES-1:0][SPAGE_BITS-1:0] lreq_page;
  logic [SLICES-1:0][1:0]            lreq_class;
  logic [SLICES-1:0][2:0]            lreq_peer;
  logic [SLICES-1:0][15:0]           lreq_tag;
  logic [SLICES-1:0]                 lreq_port;
  logic [SLICES-1:0]                 lreq_credit;
  logic [SLICES-1:0]                 hreq_valid;
  logic [SLICES-1:0][SPAGE_BITS-1:0] hreq_page;
  logic [SLICES-1:0][15:0]           hreq_tag;
  logic [SLICES-1:0]                 hreq_credit;

  request_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_enable     (port_enable),
    .ports_open      (ports_open),
    .droop_stall     (droop_stall),
    .link_valid      ({link_req1_valid, link_req0_valid}),
    .link_ready      ({link_req1_ready, link_req0_ready}),
    .link_opcode     ({link_req1_data[REQ_OP_LSB +: 4], link_req0_data[REQ_OP_LSB +: 4]}),
    .link_peer       ({link_req1_data[REQ_PEER_LSB +: 3], link_req0_data[REQ_PEER_LSB +: 3]}),
    .link_tag        ({link_req1_data[REQ_TAG_LSB +: 16], link_req0_data[REQ_TAG_LSB +: 16]}),
    .link_page       ({link_req1_data[REQ_PAGE_LSB +: PAGE_BITS], link_req0_data[REQ_PAGE_LSB +: PAGE_BITS]}),
    .hub_valid       (hub_notice_valid),
    .hub_ready       (hub_notice_ready),
    .hub_tag         (hub_notice_data[HUB_TAG_LSB +: 16]),
    .hub_page        (hub_notice_data[HUB_PAGE_LSB +: PAGE_BITS]),
    .lreq_valid      (lreq_valid),
    .lreq_page       (lreq_page),
    .lreq_class      (lreq_class),
    .lreq_peer       (lreq_peer),
    .lreq_tag        (lreq_tag),
    .lreq_port       (lreq_port),
    .lreq_credit     (lreq_credit),
    .hreq_valid      (hreq_valid),
    .hreq_page       (hreq_page),
    .hreq_tag        (hreq_tag),
    .hreq_credit     (hreq_credit),
    .unknown_op_event(unknown_op_event)
  );

  // RESPONSES
  logic [SLICES-1:0]                 rsp_valid;
  logic [SLICES-1:0]                 rsp_port;
  logic [SLICES-1:0][3:0]            rsp_code;
  logic [SLICES-1:0][2:0]            rsp_peer;
  logic [SLICES-1:0][15:0]           rsp_tag;
  logic [SLICES-1:0][SPAGE_BITS-1:0] rsp_page;
  logic [SLICES-1:0]                 rsp_write;
  logic [SLICES-1:0][ENTRY_BITS-1:0] rsp_entry;
  logic [SLICES-1:0]                 rsp0_credit;
  logic [SLICES-1:0]                 rsp0_done;
  logic [SLICES-1:0]                 rsp0_done_write;
  logic [SLICES-1:0][ENTRY_BITS-1:0] rsp0_done_entry;
  logic [SLICES-1:0]                 rsp1_credit;
  logic [SLICES-1:0]                 rsp1_done;
  logic [SLICES-1:0]                 rsp1_done_write;
  logic [SLICES-1:0][ENTRY_BITS-1:0] rsp1_done_entry;

  response_merge #(.PORT(1'b0)) u_rsp0_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_enable   (port_enable),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_port      (rsp_port),
    .rsp_code      (rsp_code),
    .rsp_peer      (rsp_peer),
    .rsp_tag       (rsp_tag),
    .rsp_page      (rsp_page),
    .rsp_write     (rsp_write),
    .rsp_entry     (rsp_entry),
    .rsp_credit    (rsp0_credit),
    .rsp_done      (rsp0_done),
    .rsp_done_write(rsp0_done_write),
    .rsp_done_entry(rsp0_done_entry),
    .link_rsp_valid(link_rsp0_valid),
    .link_rsp_ready(link_rsp0_ready),
    .link_rsp_data (link_rsp0_data)
  );

  response_merge #(.PORT(1'b1)) u_rsp1_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_enable   (port_enable),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_port      (rsp_port),
    .rsp_code      (rsp_code),
    .rsp_peer      (rsp_peer),
    .rsp_tag       (rsp_tag),
    .rsp_page      (rsp_page),
    .rsp_write     (rsp_write),
    .rsp_entry     (rsp_entry),
    .rsp_credit    (rsp1_credit),
    .rsp_done      (rsp1_done),
    .rsp_done_write(rsp1_done_write),
    .rsp_done_entry(rsp1_done_entry),
    .link_rsp_valid(link_rsp1_valid),
    .link_rsp_ready(link_rsp1_ready),
    .link_rsp_data (link_rsp1_data)
  );

  // HUB RELEASES
  logic [SLICES-1:0]                 hrel_valid;
  logic [SLICES-1:0][SPAGE_BITS-1:0] hrel_page;
  logic [SLICES-1:0][15:0]           hrel_tag;
  logic [SLICES-1:0][ENTRY_BITS-1:0] hrel_entry;
  logic [SLICES-1:0]                 hrel_credit;
  logic [SLICES-1:0]                 hrel_done;
  logic [SLICES-1:0][ENTRY_BITS-1:0] hrel_done_entry;

  release_merge u_release_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_enable      (port_enable),
    .scan_en          (scan_en),
    .hrel_valid       (hrel_valid),
    .hrel_page        (hrel_page),
    .hrel_tag         (hrel_tag),
    .hrel_entry       (hrel_entry),
    .hrel_credit      (hrel_credit),
    .hrel_done        (hrel_done),
    .hrel_done_entry  (hrel_done_entry),
    .hub_release_valid(hub_release_valid),
    .hub_release_ready(hub_release_ready),
    .hub_release_data (hub_release_data)
  );

  // COLLAPSES, INVALIDATIONS AND ACKNOWLEDGMENTS
  logic [SLICES-1:0]                 col_valid;
  logic [SLICES-1:0][SPAGE_BITS-1:0] col_page;
  logic [SLICES-1:0][7:0]            col_peers;
  logic [SLICES-1:0][ENTRY_BITS-1:0] col_entry;
  logic [SLICES-1:0]                 col_credit;
  logic [SLICES-1:0]                 rel_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] rel_entry;
  logic                              offer_valid;
  logic [2:0]                        offer_slice;
  logic [SPAGE_BITS-1:0]             offer_page;
  logic [7:0]                        offer_peers;
  logic [ENTRY_BITS-1:0]             offer_entry;
  logic                              offer_take;

  collapse_merge u_collapse_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .col_valid  (col_valid),
    .col_page   (col_page),
    .col_peers  (col_peers),
    .col_entry  (col_entry),
    .col_credit (col_credit),
    .offer_valid(offer_valid),
    .offer_slice(offer_slice),
    .offer_page (offer_page),
    .offer_peers(offer_peers),
    .offer_entry(offer_entry),
    .offer_take (offer_take)
  );

  ordering_unit #(.PW_ENTRIES(PW_ENTRIES)) u_ordering (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_enable       (port_enable),
    .scan_en           (scan_en),
    .ports_open        (ports_open),
    .reset_epoch       (reset_epoch),
    .offer_valid       (offer_valid),
    .offer_slice       (offer_slice),
    .offer_page        (offer_page),
    .offer_peers       (offer_peers),
    .offer_entry       (offer_entry),
    .offer_take        (offer_take),
    .link_inv_valid    (link_inv_valid),
    .link_inv_ready    (link_inv_ready),
    .link_inv_data     (link_inv_data),
    .link_inv_peer_mask(link_inv_peer_mask),
    .link_ack_valid    (link_ack_valid),
    .link_ack_ready    (link_ack_ready),
    .link_ack_data     (link_ack_data[INV_EPOCH_LSB+1:0]),
    .rel_valid         (rel_valid),
    .rel_entry         (rel_entry),
    .stray_ack_event   (stray_ack_event)
  );

  // SLICES
  rre_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[0]),
    .lreq_valid      (lreq_valid[0]),
    .lreq_page       (lreq_page[0]),
    .lreq_class      (lreq_class[0]),
    .lreq_peer       (lreq_peer[0]),
    .lreq_tag        (lreq_tag[0]),
    .lreq_port       (lreq_port[0]),
    .lreq_credit     (lreq_credit[0]),
    .hreq_valid      (hreq_valid[0]),
    .hreq_page       (hreq_page[0]),
    .hreq_tag        (hreq_tag[0]),
    .hreq_credit     (hreq_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_port        (rsp_port[0]),
    .rsp_code        (rsp_code[0]),
    .rsp_peer        (rsp_peer[0]),
    .rsp_tag         (rsp_tag[0]),
    .rsp_page        (rsp_page[0]),
    .rsp_write       (rsp_write[0]),
    .rsp_entry       (rsp_entry[0]),
    .rsp0_credit     (rsp0_credit[0]),
    .rsp1_credit     (rsp1_credit[0]),
    .rsp0_done       (rsp0_done[0]),
    .rsp0_done_write (rsp0_done_write[0]),
    .rsp0_done_entry (rsp0_done_entry[0]),
    .rsp1_done       (rsp1_done[0]),
    .rsp1_done_write (rsp1_done_write[0]),
    .rsp1_done_entry (rsp1_done_entry[0]),
    .hrel_valid      (hrel_valid[0]),
    .hrel_page       (hrel_page[0]),
    .hrel_tag        (hrel_tag[0]),
    .hrel_entry      (hrel_entry[0]),
    .hrel_credit     (hrel_credit[0]),
    .hrel_done       (hrel_done[0]),
    .hrel_done_entry (hrel_done_entry[0]),
    .col_valid       (col_valid[0]),
    .col_page        (col_page[0]),
    .col_peers       (col_peers[0]),
    .col_entry       (col_entry[0]),
    .col_credit      (col_credit[0]),
    .rel_valid       (rel_valid[0]),
    .rel_entry       (rel_entry[0])
  );

  rre_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[1]),
    .lreq_valid      (lreq_valid[1]),
    .lreq_page       (lreq_page[1]),
    .lreq_class      (lreq_class[1]),
    .lreq_peer       (lreq_peer[1]),
    .lreq_tag        (lreq_tag[1]),
    .lreq_port       (lreq_port[1]),
    .lreq_credit     (lreq_credit[1]),
    .hreq_valid      (hreq_valid[1]),
    .hreq_page       (hreq_page[1]),
    .hreq_tag        (hreq_tag[1]),
    .hreq_credit     (hreq_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_port        (rsp_port[1]),
    .rsp_code        (rsp_code[1]),
    .rsp_peer        (rsp_peer[1]),
    .rsp_tag         (rsp_tag[1]),
    .rsp_page        (rsp_page[1]),
    .rsp_write       (rsp_write[1]),
    .rsp_entry       (rsp_entry[1]),
    .rsp0_credit     (rsp0_credit[1]),
    .rsp1_credit     (rsp1_credit[1]),
    .rsp0_done       (rsp0_done[1]),
    .rsp0_done_write (rsp0_done_write[1]),
    .rsp0_done_entry (rsp0_done_entry[1]),
    .rsp1_done       (rsp1_done[1]),
    .rsp1_done_write (rsp1_done_write[1]),
    .rsp1_done_entry (rsp1_done_entry[1]),
    .hrel_valid      (hrel_valid[1]),
    .hrel_page       (hrel_page[1]),
    .hrel_tag        (hrel_tag[1]),
    .hrel_entry      (hrel_entry[1]),
    .hrel_credit     (hrel_credit[1]),
    .hrel_done       (hrel_done[1]),
    .hrel_done_entry (hrel_done_entry[1]),
    .col_valid       (col_valid[1]),
    .col_page        (col_page[1]),
    .col_peers       (col_peers[1]),
    .col_entry       (col_entry[1]),
    .col_credit      (col_credit[1]),
    .rel_valid       (rel_valid[1]),
    .rel_entry       (rel_entry[1])
  );

  rre_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[2]),
    .lreq_valid      (lreq_valid[2]),
    .lreq_page       (lreq_page[2]),
    .lreq_class      (lreq_class[2]),
    .lreq_peer       (lreq_peer[2]),
    .lreq_tag        (lreq_tag[2]),
    .lreq_port       (lreq_port[2]),
    .lreq_credit     (lreq_credit[2]),
    .hreq_valid      (hreq_valid[2]),
    .hreq_page       (hreq_page[2]),
    .hreq_tag        (hreq_tag[2]),
    .hreq_credit     (hreq_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_port        (rsp_port[2]),
    .rsp_code        (rsp_code[2]),
    .rsp_peer        (rsp_peer[2]),
    .rsp_tag         (rsp_tag[2]),
    .rsp_page        (rsp_page[2]),
    .rsp_write       (rsp_write[2]),
    .rsp_entry       (rsp_entry[2]),
    .rsp0_credit     (rsp0_credit[2]),
    .rsp1_credit     (rsp1_credit[2]),
    .rsp0_done       (rsp0_done[2]),
    .rsp0_done_write (rsp0_done_write[2]),
    .rsp0_done_entry (rsp0_done_entry[2]),
    .rsp1_done       (rsp1_done[2]),
    .rsp1_done_write (rsp1_done_write[2]),
    .rsp1_done_entry (rsp1_done_entry[2]),
    .hrel_valid      (hrel_valid[2]),
    .hrel_page       (hrel_page[2]),
    .hrel_tag        (hrel_tag[2]),
    .hrel_entry      (hrel_entry[2]),
    .hrel_credit     (hrel_credit[2]),
    .hrel_done       (hrel_done[2]),
    .hrel_done_entry (hrel_done_entry[2]),
    .col_valid       (col_valid[2]),
    .col_page        (col_page[2]),
    .col_peers       (col_peers[2]),
    .col_entry       (col_entry[2]),
    .col_credit      (col_credit[2]),
    .rel_valid       (rel_valid[2]),
    .rel_entry       (rel_entry[2])
  );

  rre_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[3]),
    .lreq_valid      (lreq_valid[3]),
    .lreq_page       (lreq_page[3]),
    .lreq_class      (lreq_class[3]),
    .lreq_peer       (lreq_peer[3]),
    .lreq_tag        (lreq_tag[3]),
    .lreq_port       (lreq_port[3]),
    .lreq_credit     (lreq_credit[3]),
    .hreq_valid      (hreq_valid[3]),
    .hreq_page       (hreq_page[3]),
    .hreq_tag        (hreq_tag[3]),
    .hreq_credit     (hreq_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_port        (rsp_port[3]),
    .rsp_code        (rsp_code[3]),
    .rsp_peer        (rsp_peer[3]),
    .rsp_tag         (rsp_tag[3]),
    .rsp_page        (rsp_page[3]),
    .rsp_write       (rsp_write[3]),
    .rsp_entry       (rsp_entry[3]),
    .rsp0_credit     (rsp0_credit[3]),
    .rsp1_credit     (rsp1_credit[3]),
    .rsp0_done       (rsp0_done[3]),
    .rsp0_done_write (rsp0_done_write[3]),
    .rsp0_done_entry (rsp0_done_entry[3]),
    .rsp1_done       (rsp1_done[3]),
    .rsp1_done_write (rsp1_done_write[3]),
    .rsp1_done_entry (rsp1_done_entry[3]),
    .hrel_valid      (hrel_valid[3]),
    .hrel_page       (hrel_page[3]),
    .hrel_tag        (hrel_tag[3]),
    .hrel_entry      (hrel_entry[3]),
    .hrel_credit     (hrel_credit[3]),
    .hrel_done       (hrel_done[3]),
    .hrel_done_entry (hrel_done_entry[3]),
    .col_valid       (col_valid[3]),
    .col_page        (col_page[3]),
    .col_peers       (col_peers[3]),
    .col_entry       (col_entry[3]),
    .col_credit      (col_credit[3]),
    .rel_valid       (rel_valid[3]),
    .rel_entry       (rel_entry[3])
  );

  rre_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[4]),
    .lreq_valid      (lreq_valid[4]),
    .lreq_page       (lreq_page[4]),
    .lreq_class      (lreq_class[4]),
    .lreq_peer       (lreq_peer[4]),
    .lreq_tag        (lreq_tag[4]),
    .lreq_port       (lreq_port[4]),
    .lreq_credit     (lreq_credit[4]),
    .hreq_valid      (hreq_valid[4]),
    .hreq_page       (hreq_page[4]),
    .hreq_tag        (hreq_tag[4]),
    .hreq_credit     (hreq_credit[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_port        (rsp_port[4]),
    .rsp_code        (rsp_code[4]),
    .rsp_peer        (rsp_peer[4]),
    .rsp_tag         (rsp_tag[4]),
    .rsp_page        (rsp_page[4]),
    .rsp_write       (rsp_write[4]),
    .rsp_entry       (rsp_entry[4]),
    .rsp0_credit     (rsp0_credit[4]),
    .rsp1_credit     (rsp1_credit[4]),
    .rsp0_done       (rsp0_done[4]),
    .rsp0_done_write (rsp0_done_write[4]),
    .rsp0_done_entry (rsp0_done_entry[4]),
    .rsp1_done       (rsp1_done[4]),
    .rsp1_done_write (rsp1_done_write[4]),
    .rsp1_done_entry (rsp1_done_entry[4]),
    .hrel_valid      (hrel_valid[4]),
    .hrel_page       (hrel_page[4]),
    .hrel_tag        (hrel_tag[4]),
    .hrel_entry      (hrel_entry[4]),
    .hrel_credit     (hrel_credit[4]),
    .hrel_done       (hrel_done[4]),
    .hrel_done_entry (hrel_done_entry[4]),
    .col_valid       (col_valid[4]),
    .col_page        (col_page[4]),
    .col_peers       (col_peers[4]),
    .col_entry       (col_entry[4]),
    .col_credit      (col_credit[4]),
    .rel_valid       (rel_valid[4]),
    .rel_entry       (rel_entry[4])
  );

  rre_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[5]),
    .lreq_valid      (lreq_valid[5]),
    .lreq_page       (lreq_page[5]),
    .lreq_class      (lreq_class[5]),
    .lreq_peer       (lreq_peer[5]),
    .lreq_tag        (lreq_tag[5]),
    .lreq_port       (lreq_port[5]),
    .lreq_credit     (lreq_credit[5]),
    .hreq_valid      (hreq_valid[5]),
    .hreq_page       (hreq_page[5]),
    .hreq_tag        (hreq_tag[5]),
    .hreq_credit     (hreq_credit[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_port        (rsp_port[5]),
    .rsp_code        (rsp_code[5]),
    .rsp_peer        (rsp_peer[5]),
    .rsp_tag         (rsp_tag[5]),
    .rsp_page        (rsp_page[5]),
    .rsp_write       (rsp_write[5]),
    .rsp_entry       (rsp_entry[5]),
    .rsp0_credit     (rsp0_credit[5]),
    .rsp1_credit     (rsp1_credit[5]),
    .rsp0_done       (rsp0_done[5]),
    .rsp0_done_write (rsp0_done_write[5]),
    .rsp0_done_entry (rsp0_done_entry[5]),
    .rsp1_done       (rsp1_done[5]),
    .rsp1_done_write (rsp1_done_write[5]),
    .rsp1_done_entry (rsp1_done_entry[5]),
    .hrel_valid      (hrel_valid[5]),
    .hrel_page       (hrel_page[5]),
    .hrel_tag        (hrel_tag[5]),
    .hrel_entry      (hrel_entry[5]),
    .hrel_credit     (hrel_credit[5]),
    .hrel_done       (hrel_done[5]),
    .hrel_done_entry (hrel_done_entry[5]),
    .col_valid       (col_valid[5]),
    .col_page        (col_page[5]),
    .col_peers       (col_peers[5]),
    .col_entry       (col_entry[5]),
    .col_credit      (col_credit[5]),
    .rel_valid       (rel_valid[5]),
    .rel_entry       (rel_entry[5])
  );

  rre_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[6]),
    .lreq_valid      (lreq_valid[6]),
    .lreq_page       (lreq_page[6]),
    .lreq_class      (lreq_class[6]),
    .lreq_peer       (lreq_peer[6]),
    .lreq_tag        (lreq_tag[6]),
    .lreq_port       (lreq_port[6]),
    .lreq_credit     (lreq_credit[6]),
    .hreq_valid      (hreq_valid[6]),
    .hreq_page       (hreq_page[6]),
    .hreq_tag        (hreq_tag[6]),
    .hreq_credit     (hreq_credit[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_port        (rsp_port[6]),
    .rsp_code        (rsp_code[6]),
    .rsp_peer        (rsp_peer[6]),
    .rsp_tag         (rsp_tag[6]),
    .rsp_page        (rsp_page[6]),
    .rsp_write       (rsp_write[6]),
    .rsp_entry       (rsp_entry[6]),
    .rsp0_credit     (rsp0_credit[6]),
    .rsp1_credit     (rsp1_credit[6]),
    .rsp0_done       (rsp0_done[6]),
    .rsp0_done_write (rsp0_done_write[6]),
    .rsp0_done_entry (rsp0_done_entry[6]),
    .rsp1_done       (rsp1_done[6]),
    .rsp1_done_write (rsp1_done_write[6]),
    .rsp1_done_entry (rsp1_done_entry[6]),
    .hrel_valid      (hrel_valid[6]),
    .hrel_page       (hrel_page[6]),
    .hrel_tag        (hrel_tag[6]),
    .hrel_entry      (hrel_entry[6]),
    .hrel_credit     (hrel_credit[6]),
    .hrel_done       (hrel_done[6]),
    .hrel_done_entry (hrel_done_entry[6]),
    .col_valid       (col_valid[6]),
    .col_page        (col_page[6]),
    .col_peers       (col_peers[6]),
    .col_entry       (col_entry[6]),
    .col_credit      (col_credit[6]),
    .rel_valid       (rel_valid[6]),
    .rel_entry       (rel_entry[6])
  );

  rre_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .cfg_threshold   (slice_threshold),
    .cfg_age_interval(slice_age_interval),
    .init_done       (init_done[7]),
    .lreq_valid      (lreq_valid[7]),
    .lreq_page       (lreq_page[7]),
    .lreq_class      (lreq_class[7]),
    .lreq_peer       (lreq_peer[7]),
    .lreq_tag        (lreq_tag[7]),
    .lreq_port       (lreq_port[7]),
    .lreq_credit     (lreq_credit[7]),
    .hreq_valid      (hreq_valid[7]),
    .hreq_page       (hreq_page[7]),
    .hreq_tag        (hreq_tag[7]),
    .hreq_credit     (hreq_credit[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_port        (rsp_port[7]),
    .rsp_code        (rsp_code[7]),
    .rsp_peer        (rsp_peer[7]),
    .rsp_tag         (rsp_tag[7]),
    .rsp_page        (rsp_page[7]),
    .rsp_write       (rsp_write[7]),
    .rsp_entry       (rsp_entry[7]),
    .rsp0_credit     (rsp0_credit[7]),
    .rsp1_credit     (rsp1_credit[7]),
    .rsp0_done       (rsp0_done[7]),
    .rsp0_done_write (rsp0_done_write[7]),
    .rsp0_done_entry (rsp0_done_entry[7]),
    .rsp1_done       (rsp1_done[7]),
    .rsp1_done_write (rsp1_done_write[7]),
    .rsp1_done_entry (rsp1_done_entry[7]),
    .hrel_valid      (hrel_valid[7]),
    .hrel_page       (hrel_page[7]),
    .hrel_tag        (hrel_tag[7]),
    .hrel_entry      (hrel_entry[7]),
    .hrel_credit     (hrel_credit[7]),
    .hrel_done       (hrel_done[7]),
    .hrel_done_entry (hrel_done_entry[7]),
    .col_valid       (col_valid[7]),
    .col_page        (col_page[7]),
    .col_peers       (col_peers[7]),
    .col_entry       (col_entry[7]),
    .col_credit      (col_credit[7]),
    .rel_valid       (rel_valid[7]),
    .rel_entry       (rel_entry[7])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[19:16] = '0;

endmodule
