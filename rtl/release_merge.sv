// Hub releases of the eight slices: a queue per slice, fair merge and the port register.
module release_merge
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_enable,
  input  logic                       scan_en,

  // SLICE RELEASE PORTS
  input  logic [7:0]                 hrel_valid,
  input  logic [7:0][SPAGE_BITS-1:0] hrel_page,
  input  logic [7:0][15:0]           hrel_tag,
  input  logic [7:0][ENTRY_BITS-1:0] hrel_entry,
  output logic [7:0]                 hrel_credit,
  output logic [7:0]                 hrel_done,
  output logic [7:0][ENTRY_BITS-1:0] hrel_done_entry,

  // HUB RELEASE PORT
  output logic                       hub_release_valid,
  input  logic                       hub_release_ready,
  output logic [63:0]                hub_release_data
);

  localparam int SLICES = 8;
  localparam int WIDTH = SPAGE_BITS + 16 + ENTRY_BITS;

  // QUEUES
  logic [SLICES-1:0]            head_valid;
  logic [SLICES-1:0][WIDTH-1:0] head_data;
  logic [SLICES-1:0]            grant;
  logic [SLICES-1:0]            pop;
  logic                         can_push;

  for (genvar k = 0; k < SLICES; k++) begin : g_queue
    merge_queue #(.DEPTH(TOP_HREL_QUEUE), .WIDTH(WIDTH)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (hrel_valid[k]),
      .push_data ({hrel_page[k], hrel_tag[k], hrel_entry[k]}),
      .head_valid(head_valid[k]),
      .head_data (head_data[k]),
      .pop       (pop[k])
    );
  end

  // MERGE
  logic [WIDTH-1:0] merged;
  logic [2:0]       merged_slice;

  round_robin_arbiter #(.N(SLICES)) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(head_valid),
    .accept (can_push),
    .grant  (grant)
  );

  assign pop = grant & {SLICES{can_push}};

  always_comb begin
    merged = '0;
    merged_slice = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (grant[k]) begin
        merged = merged | head_data[k];
        merged_slice = merged_slice | 3'(k);
      end
    end
  end

  // PORT REGISTER
  logic [SPAGE_BITS-1:0] out_page;
  logic [15:0]           out_tag;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [2:0]            out_slice;
  logic                  fire;

  output_stage #(.WIDTH(WIDTH + 3)) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .push       (|pop),
    .push_data  ({merged, merged_slice}),
    .can_push   (can_push),
    .out_valid  (hub_release_valid),
    .out_ready  (hub_release_ready),
    .out_data   ({out_page, out_tag, out_entry, out_slice})
  );

  always_comb begin
    hub_release_data = '0;
    hub_release_data[PAGE_BITS-1:0] = {out_page, out_slice};
    hub_release_data[HUB_TAG_LSB +: 16] = out_tag;
  end

  assign fire = hub_release_valid && hub_release_ready;

  // CREDITS AND COMPLETIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrel_credit <= '0;
      hrel_done <= '0;
    end else begin
      hrel_credit <= pop;
      for (int k = 0; k < SLICES; k++) begin
        hrel_done[k] <= fire && (out_slice == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      hrel_done_entry[k] <= out_entry;
    end
  end

endmodule
