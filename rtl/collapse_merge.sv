// Collapse requests from the eight slices, offered to the ordering unit oldest first.
module collapse_merge
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // SLICE COLLAPSE PORTS
  input  logic [7:0]                 col_valid,
  input  logic [7:0][SPAGE_BITS-1:0] col_page,
  input  logic [7:0][7:0]            col_peers,
  input  logic [7:0][ENTRY_BITS-1:0] col_entry,
  output logic [7:0]                 col_credit,

  // OLDEST COLLAPSE
  output logic                       offer_valid,
  output logic [2:0]                 offer_slice,
  output logic [SPAGE_BITS-1:0]      offer_page,
  output logic [7:0]                 offer_peers,
  output logic [ENTRY_BITS-1:0]      offer_entry,
  input  logic                       offer_take
);

  localparam int SLICES = 8;
  localparam int DEPTH = TOP_COL_QUEUE;
  localparam int SLOTS = SLICES * DEPTH;
  localparam int WIDTH = SPAGE_BITS + 8 + ENTRY_BITS;

  // Slice k owns slots k*DEPTH to k*DEPTH+DEPTH-1. The slots are the receiving
  // registers of the slice's collapse port.
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0]            allocate;
  logic [SLOTS-1:0]            oldest;
  logic [SLOTS-1:0][WIDTH-1:0] slot_data;

  // SLOT ALLOCATION
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [DEPTH-1:0] free;

    assign free = ~slot_valid[k*DEPTH +: DEPTH];
    assign allocate[k*DEPTH +: DEPTH] = (free & (~free + 1'b1)) & {DEPTH{col_valid[k]}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        col_credit[k] <= 1'b0;
      end else begin
        col_credit[k] <= offer_take && (|oldest[k*DEPTH +: DEPTH]);
      end
    end

    no_free_slot : assert property (@(posedge clk) disable iff (!rst_n) !(col_valid[k] && free == '0));
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int K = s / DEPTH;
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate[s]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {col_page[K], col_peers[K], col_entry[K]};
    end

    assign slot_data[s] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~(oldest & {SLOTS{offer_take}})) | allocate;
    end
  end

  // ARRIVAL ORDER
  // Collapses that arrive at one edge from several slices are ordered by
  // slice number.
  logic [SLOTS-1:0][SLOTS-1:0] older;

  age_matrix #(.N(SLOTS)) u_age (
    .clk     (clk),
    .rst_n   (rst_n),
    .allocate(allocate),
    .older   (older)
  );

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [SLOTS-1:0] ahead;

      for (int f = 0; f < SLOTS; f++) begin
        ahead[f] = slot_valid[f] && older[f][s];
      end
      oldest[s] = slot_valid[s] && (ahead == '0);
    end
  end

  // OFFER
  logic [WIDTH-1:0] offer_data;

  always_comb begin
    offer_data = '0;
    offer_slice = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (oldest[s]) begin
        offer_data = offer_data | slot_data[s];
        offer_slice = offer_slice | 3'(s / DEPTH);
      end
    end
  end

  assign offer_valid = |slot_valid;
  assign {offer_page, offer_peers, offer_entry} = offer_data;

endmodule
