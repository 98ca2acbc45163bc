// Link request and hub notice queues of a slice, served oldest first.
module slice_input_queues
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // LINK REQUESTS
  input  logic                  lreq_valid,
  input  logic [SPAGE_BITS-1:0] lreq_page,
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

  // OLDEST HEAD
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_hub,
  output logic [SPAGE_BITS-1:0] head_page,
  output logic [1:0]            head_class,
  output logic [2:0]            head_peer,
  output logic [15:0]           head_tag,
  output logic                  head_port
);

  localparam int LINK_WIDTH = SPAGE_BITS + 2 + 3 + 16 + 1;
  localparam int HUB_WIDTH = SPAGE_BITS + 16;
  localparam int ORDER_DEPTH = SLICE_LINK_QUEUE + SLICE_HUB_QUEUE;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int ORDER_LEVEL_BITS = $clog2(ORDER_DEPTH + 1);

  logic                  link_push;
  logic                  hub_push;
  logic                  link_pop;
  logic                  hub_pop;
  logic                  link_head_valid;
  logic                  hub_head_valid;
  logic [LINK_WIDTH-1:0] link_head;
  logic [HUB_WIDTH-1:0]  hub_head;
  logic [$clog2(SLICE_LINK_QUEUE + 1)-1:0] link_level;
  logic [$clog2(SLICE_HUB_QUEUE + 1)-1:0]  hub_level;

  // Entries are written straight from the slice pins. The queue banks are the input port registers.
  assign link_push = lreq_valid && rst_n;
  assign hub_push = hreq_valid && rst_n;

  // QUEUES
  slice_fifo #(
    .WIDTH (LINK_WIDTH),
    .DEPTH (SLICE_LINK_QUEUE)
  ) u_link_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (link_push),
    .push_data  ({lreq_page, lreq_class, lreq_peer, lreq_tag, lreq_port}),
    .pop        (link_pop),
    .head_valid (link_head_valid),
    .head_data  (link_head),
    .level      (link_level)
  );

  slice_fifo #(
    .WIDTH (HUB_WIDTH),
    .DEPTH (SLICE_HUB_QUEUE)
  ) u_hub_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (hub_push),
    .push_data  ({hreq_page, hreq_tag}),
    .pop        (hub_pop),
    .head_valid (hub_head_valid),
    .head_data  (hub_head),
    .level      (hub_level)
  );

  // ARRIVAL ORDER
  // One bit per queued request, 1 for a hub notice. A link request and a hub notice that arrive
  // at one edge are entered link first, which the ordering rules leave free. The bit of the
  // oldest request has a register of its own to keep the order mux out of the slot choice.
  logic [ORDER_DEPTH-1:0]      order;
  logic [ORDER_DEPTH-1:0]      order_next;
  logic [ORDER_BITS-1:0]       order_write;
  logic [ORDER_BITS-1:0]       order_write_next;
  logic [ORDER_BITS-1:0]       order_write_second;
  logic [ORDER_BITS-1:0]       order_read;
  logic [ORDER_BITS-1:0]       order_read_next;
  logic [ORDER_LEVEL_BITS-1:0] order_level;
  logic [ORDER_LEVEL_BITS-1:0] order_level_next;
  logic                        oldest_hub;
  logic                        oldest_after_pop;

  function automatic logic [ORDER_BITS-1:0] advance(input logic [ORDER_BITS-1:0] pointer);
    if (pointer == ORDER_BITS'(ORDER_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign order_write_next = advance(order_write);
  assign order_write_second = advance(order_write_next);

  always_comb begin
    order_next = order;
    if (link_push && hub_push) begin
      order_next[order_write] = 1'b0;
      order_next[order_write_next] = 1'b1;
    end else if (link_push || hub_push) begin
      order_next[order_write] = hub_push;
    end
  end

  // The pop comes late from the slot choice. Both outcomes are prepared before it.
  assign order_read_next = pop ? advance(order_read) : order_read;
  assign oldest_after_pop = order_next[advance(order_read)];
  assign order_level_next = order_level + ORDER_LEVEL_BITS'(link_push) + ORDER_LEVEL_BITS'(hub_push)
                            - ORDER_LEVEL_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      order_write <= '0;
      order_read <= '0;
      order_level <= '0;
      oldest_hub <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      order <= order_next;
      if (link_push && hub_push) begin
        order_write <= order_write_second;
      end else if (link_push || hub_push) begin
        order_write <= order_write_next;
      end
      order_read <= order_read_next;
      order_level <= order_level_next;
      oldest_hub <= pop ? oldest_after_pop : order_next[order_read];
      head_valid <= (order_level_next != '0);
    end
  end

  // OLDEST HEAD
  assign head_hub = oldest_hub;
  assign link_pop = pop && !head_hub;
  assign hub_pop = pop && head_hub;

  always_comb begin
    if (head_hub) begin
      head_page = hub_head[HUB_WIDTH-1 -: SPAGE_BITS];
      head_class = CLASS_WRITE;
      head_peer = '0;
      head_tag = hub_head[15:0];
      head_port = 1'b0;
    end else begin
      head_page = link_head[LINK_WIDTH-1 -: SPAGE_BITS];
      head_class = link_head[21:20];
      head_peer = link_head[19:17];
      head_tag = link_head[16:1];
      head_port = link_head[0];
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lreq_credit <= 1'b0;
      hreq_credit <= 1'b0;
    end else begin
      lreq_credit <= link_pop;
      hreq_credit <= hub_pop;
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

  head_matches_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    head_valid |-> (head_hub ? hub_head_valid : link_head_valid) && head_hub == order[order_read]
                   && order_level != '0);
  order_counts_both: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    order_level == ORDER_LEVEL_BITS'(link_level) + ORDER_LEVEL_BITS'(hub_level));
`endif

endmodule
