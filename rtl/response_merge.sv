// Responses of the eight slices for one link port: a queue per slice, fair merge and the port register.
module response_merge
  import rre_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_enable,
  input  logic                       scan_en,

  // SLICE RESPONSE PORTS
  input  logic [7:0]                 rsp_valid,
  input  logic [7:0]                 rsp_port,
  input  logic [7:0][3:0]            rsp_code,
  input  logic [7:0][2:0]            rsp_peer,
  input  logic [7:0][15:0]           rsp_tag,
  input  logic [7:0][SPAGE_BITS-1:0] rsp_page,
  input  logic [7:0]                 rsp_write,
  input  logic [7:0][ENTRY_BITS-1:0] rsp_entry,
  output logic [7:0]                 rsp_credit,
  output logic [7:0]                 rsp_done,
  output logic [7:0]                 rsp_done_write,
  output logic [7:0][ENTRY_BITS-1:0] rsp_done_entry,

  // LINK RESPONSE PORT
  output logic                       link_rsp_valid,
  input  logic                       link_rsp_ready,
  output logic [95:0]                link_rsp_data
);

  localparam int SLICES = 8;
  localparam int WIDTH = 4 + 3 + 16 + SPAGE_BITS + 1 + ENTRY_BITS;

  // QUEUES
  logic [SLICES-1:0]            head_valid;
  logic [SLICES-1:0][WIDTH-1:0] head_data;
  logic [SLICES-1:0]            grant;
  logic [SLICES-1:0]            pop;
  logic                         can_push;

  for (genvar k = 0; k < SLICES; k++) begin : g_queue
    merge_queue #(.DEPTH(TOP_RSP_QUEUE), .WIDTH(WIDTH)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rsp_valid[k] && (rsp_port[k] == PORT)),
      .push_data ({rsp_code[k], rsp_peer[k], rsp_tag[k], rsp_page[k], rsp_write[k], rsp_entry[k]}),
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
  logic [3:0]            out_code;
  logic [2:0]            out_peer;
  logic [15:0]           out_tag;
  logic [SPAGE_BITS-1:0] out_page;
  logic                  out_write;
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
    .out_valid  (link_rsp_valid),
    .out_ready  (link_rsp_ready),
    .out_data   ({out_code, out_peer, out_tag, out_page, out_write, out_entry, out_slice})
  );

  always_comb begin
    link_rsp_data = '0;
    link_rsp_data[RSP_CODE_LSB +: 4] = out_code;
    link_rsp_data[RSP_PEER_LSB +: 3] = out_peer;
    link_rsp_data[RSP_TAG_LSB +: 16] = out_tag;
    link_rsp_data[RSP_PAGE_LSB +: PAGE_BITS] = {out_page, out_slice};
  end

  assign fire = link_rsp_valid && link_rsp_ready;

  // CREDITS AND COMPLETIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
      rsp_done <= '0;
    end else begin
      rsp_credit <= pop;
      for (int k = 0; k < SLICES; k++) begin
        rsp_done[k] <= fire && (out_slice == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      rsp_done_write[k] <= out_write;
      rsp_done_entry[k] <= out_entry;
    end
  end

endmodule
