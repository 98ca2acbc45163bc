// Ordering unit: invalidation sequencer, pending-peer masks, acknowledgment check and release.
module ordering_unit
  import rre_pkg::*;
#(
  parameter int PW_ENTRIES = PW_ENTRIES_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_enable,
  input  logic                       scan_en,
  input  logic                       ports_open,      // every slice initialised
  input  logic [1:0]                 reset_epoch,     // static after core reset

  // OLDEST COLLAPSE
  input  logic                       offer_valid,
  input  logic [2:0]                 offer_slice,
  input  logic [SPAGE_BITS-1:0]      offer_page,
  input  logic [7:0]                 offer_peers,
  input  logic [ENTRY_BITS-1:0]      offer_entry,
  output logic                       offer_take,

  // INVALIDATIONS
  output logic                       link_inv_valid,
  input  logic                       link_inv_ready,
  output logic [95:0]                link_inv_data,
  output logic [7:0]                 link_inv_peer_mask,

  // ACKNOWLEDGMENTS
  input  logic                       link_ack_valid,
  output logic                       link_ack_ready,
  input  logic [INV_EPOCH_LSB+1:0]   link_ack_data,   // bits above the epoch are reserved

  // RELEASES TO THE SLICES
  output logic [7:0]                 rel_valid,
  output logic [7:0][ENTRY_BITS-1:0] rel_entry,

  output logic                       stray_ack_event
);

  localparam int SLICES = 8;
  localparam int COLLAPSES = SLICES * PW_ENTRIES;

  // INVALIDATION SEQUENCER
  // The sequencer holds the peers of one collapse that are still to be sent.
  // A new collapse is taken only when it is empty, and its first invalidation
  // goes straight to the output register in the same cycle.
  logic                  sequencer_valid;
  logic [2:0]            sequencer_slice;
  logic [ENTRY_BITS-1:0] sequencer_entry;
  logic [SPAGE_BITS-1:0] sequencer_page;
  logic [7:0]            sequencer_peers;

  logic                  out_can_push;
  logic                  push;
  logic [2:0]            push_slice;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [SPAGE_BITS-1:0] push_page;
  logic [7:0]            push_mask;
  logic [2:0]            push_peer;
  logic                  push_last;
  logic [7:0]            source_peers;
  logic [7:0]            remaining;

  assign offer_take = offer_valid && !sequencer_valid && out_can_push;

  assign source_peers = sequencer_valid ? sequencer_peers : offer_peers;
  assign push_mask = source_peers & (~source_peers + 1'b1);
  assign remaining = source_peers & ~push_mask;
  assign push_last = (remaining == '0);
  assign push = (sequencer_valid && out_can_push) || (offer_take && (offer_peers != '0));
  assign push_slice = sequencer_valid ? sequencer_slice : offer_slice;
  assign push_entry = sequencer_valid ? sequencer_entry : offer_entry;
  assign push_page = sequencer_valid ? sequencer_page : offer_page;

  always_comb begin
    push_peer = '0;
    for (int p = 0; p < PEERS; p++) begin
      if (push_mask[p]) begin
        push_peer = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_valid <= 1'b0;
    end else if (push) begin
      sequencer_valid <= !push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      sequencer_peers <= remaining;
    end
    if (offer_take) begin
      sequencer_slice <= offer_slice;
      sequencer_entry <= offer_entry;
      sequencer_page <= offer_page;
    end
  end

  // INVALIDATION PORT
  localparam int OUT_WIDTH = 2 + 1 + 8 + 3 + ENTRY_BITS + 3 + SPAGE_BITS;

  logic [1:0]            out_epoch;
  logic                  out_last;
  logic [2:0]            out_peer;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [2:0]            out_slice;
  logic [SPAGE_BITS-1:0] out_page;
  logic                  inv_fire;

  output_stage #(.WIDTH(OUT_WIDTH)) u_inv_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .push       (push),
    .push_data  ({reset_epoch, push_last, push_mask, push_peer, push_entry, push_slice, push_page}),
    .can_push   (out_can_push),
    .out_valid  (link_inv_valid),
    .out_ready  (link_inv_ready),
    .out_data   ({out_epoch, out_last, link_inv_peer_mask, out_peer, out_entry, out_slice, out_page})
  );

  always_comb begin
    link_inv_data = '0;
    link_inv_data[INV_PAGE_LSB +: PAGE_BITS] = {out_page, out_slice};
    link_inv_data[INV_SLICE_LSB +: 3] = out_slice;
    link_inv_data[INV_ENTRY_LSB +: ENTRY_BITS] = out_entry;
    link_inv_data[INV_PEER_LSB +: 3] = out_peer;
    link_inv_data[INV_EPOCH_LSB +: 2] = out_epoch;
  end

  assign inv_fire = link_inv_valid && link_inv_ready;

  // HANDSHAKE RECORD
  // A peer's bit becomes pending one edge after its invalidation's handshake,
  // before any acknowledgment taken after that handshake is checked.
  logic                  sent_valid;
  logic                  sent_last;
  logic [2:0]            sent_peer;
  logic [ENTRY_BITS-1:0] sent_entry;
  logic [2:0]            sent_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= inv_fire;
    end
  end

  // The fields follow the port's head every edge, so the port's ready reaches
  // only sent_valid. Every use of them waits on sent_valid.
  always_ff @(posedge clk) begin
    sent_last <= out_last;
    sent_peer <= out_peer;
    sent_entry <= out_entry;
    sent_slice <= out_slice;
  end

  // ACKNOWLEDGMENT PORT
  logic                  ack_ready_q;
  logic                  ack_valid_q;
  logic [PAGE_BITS-1:0]  ack_page;
  logic [2:0]            ack_slice;
  logic [ENTRY_BITS-1:0] ack_entry;
  logic [2:0]            ack_peer;
  logic [1:0]            ack_epoch;
  logic                  ack_fire;

  assign link_ack_ready = ack_ready_q && port_enable;
  assign ack_fire = link_ack_valid && link_ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready_q <= 1'b0;
      ack_valid_q <= 1'b0;
    end else begin
      ack_ready_q <= ports_open;
      ack_valid_q <= ack_fire;
    end
  end

  // The fields load whenever the port is ready, so the port's valid reaches
  // only ack_valid_q. Every use of them waits on ack_valid_q.
  always_ff @(posedge clk) begin
    if (link_ack_ready) begin
      ack_page <= link_ack_data[INV_PAGE_LSB +: PAGE_BITS];
      ack_slice <= link_ack_data[INV_SLICE_LSB +: 3];
      ack_entry <= link_ack_data[INV_ENTRY_LSB +: ENTRY_BITS];
      ack_peer <= link_ack_data[INV_PEER_LSB +: 3];
      ack_epoch <= link_ack_data[INV_EPOCH_LSB +: 2];
    end
  end

  // OPEN COLLAPSES
  logic [COLLAPSES-1:0]                 open;
  logic [COLLAPSES-1:0]                 sending;        // invalidations not all through the port
  logic [COLLAPSES-1:0][7:0]            pending;        // invalidated, not yet acknowledged
  logic [COLLAPSES-1:0][SPAGE_BITS-1:0] open_page;
  logic [COLLAPSES-1:0]                 take_select;
  logic [COLLAPSES-1:0]                 sent_select;
  logic [COLLAPSES-1:0]                 ack_select;
  logic [COLLAPSES-1:0]                 release_select;
  logic                                 ack_match;
  logic [7:0]                           sent_mask;
  logic [7:0]                           ack_mask;

  assign sent_mask = 8'd1 << sent_peer;
  assign ack_mask = 8'd1 << ack_peer;

  for (genvar c = 0; c < COLLAPSES; c++) begin : g_collapse
    localparam logic [2:0] SLICE = 3'(c / PW_ENTRIES);
    localparam logic [ENTRY_BITS-1:0] ENTRY = ENTRY_BITS'(c % PW_ENTRIES);
    logic                  page_clk;
    logic [SPAGE_BITS-1:0] page_q;

    assign take_select[c] = offer_take && (offer_slice == SLICE) && (offer_entry == ENTRY);
    assign sent_select[c] = sent_valid && (sent_slice == SLICE) && (sent_entry == ENTRY);
    assign ack_select[c] = (ack_slice == SLICE) && (ack_entry == ENTRY);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[c] <= 1'b0;
        sending[c] <= 1'b0;
        pending[c] <= '0;
      end else if (take_select[c]) begin
        open[c] <= 1'b1;
        sending[c] <= (offer_peers != '0);
        pending[c] <= '0;
      end else begin
        if (release_select[c]) begin
          open[c] <= 1'b0;
        end
        if (sent_select[c] && sent_last) begin
          sending[c] <= 1'b0;
        end
        pending[c] <= (pending[c] | ({8{sent_select[c]}} & sent_mask)) & ~({8{ack_select[c] && ack_match}} & ack_mask);
      end
    end

    clock_gate u_page_gate (
      .clk      (clk),
      .enable   (take_select[c]),
      .scan_en  (scan_en),
      .gated_clk(page_clk)
    );

    always_ff @(posedge page_clk) begin
      page_q <= offer_page;
    end

    assign open_page[c] = page_q;

    open_collapse_free : assert property (@(posedge clk) disable iff (!rst_n) !(take_select[c] && open[c]));
  end

  // ACKNOWLEDGMENT CHECK
  // A stray, duplicate or late acknowledgment changes nothing and is reported
  // once to the error flag and counter.
  logic                  ack_open;
  logic                  ack_pending;
  logic [SPAGE_BITS-1:0] ack_open_page;

  always_comb begin
    ack_open = 1'b0;
    ack_pending = 1'b0;
    ack_open_page = '0;
    for (int c = 0; c < COLLAPSES; c++) begin
      if (ack_select[c]) begin
        ack_open = ack_open | open[c];
        ack_pending = ack_pending | pending[c][ack_peer];
        ack_open_page = ack_open_page | open_page[c];
      end
    end
  end

  logic ack_same_page;

  assign ack_same_page = (ack_open_page == ack_page[PAGE_BITS-1:3]) && (ack_page[2:0] == ack_slice);
  assign ack_match = ack_valid_q && ack_open && ack_pending && ack_same_page && (ack_epoch == reset_epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_ack_event <= 1'b0;
    end else begin
      stray_ack_event <= ack_valid_q && !ack_match;
    end
  end

  // RELEASE
  // A collapse is released when every invalidation has passed the port and
  // every pending bit is clear. Each slice releases at most one entry a cycle.
  logic [COLLAPSES-1:0] releasable;

  for (genvar c = 0; c < COLLAPSES; c++) begin : g_releasable
    assign releasable[c] = open[c] && !sending[c] && (pending[c] == '0);
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_release
    logic [PW_ENTRIES-1:0] candidates;
    logic [PW_ENTRIES-1:0] pick;
    logic [ENTRY_BITS-1:0] pick_entry;

    assign candidates = releasable[k*PW_ENTRIES +: PW_ENTRIES];
    assign pick = candidates & (~candidates + 1'b1);
    assign release_select[k*PW_ENTRIES +: PW_ENTRIES] = pick;

    always_comb begin
      pick_entry = '0;
      for (int e = 0; e < PW_ENTRIES; e++) begin
        if (pick[e]) begin
          pick_entry = ENTRY_BITS'(e);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rel_valid[k] <= 1'b0;
      end else begin
        rel_valid[k] <= |pick;
      end
    end

    always_ff @(posedge clk) begin
      rel_entry[k] <= pick_entry;
    end
  end

endmodule
