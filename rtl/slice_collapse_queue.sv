// Collapse requests, each held until the REPLICA, REPLICA_GRANT and WRITE_DONE responses issued
// before it have completed.
module slice_collapse_queue
  import rre_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter int COUNT_BITS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // NEW COLLAPSES
  input  logic                       push,
  input  logic [SPAGE_BITS-1:0]      push_page,
  input  logic [7:0]                 push_peers,
  input  logic [ENTRY_BITS-1:0]      push_entry,
  output logic                       room_one,
  output logic                       room_two,

  // RESPONSE COUNTS PER LINK PORT
  // hold: the completion count at which every held response issued so far has completed
  input  logic [1:0][COUNT_BITS-1:0] hold,
  input  logic [1:0][COUNT_BITS-1:0] completed,

  // PORT
  output logic                       col_valid,
  output logic [SPAGE_BITS-1:0]      col_page,
  output logic [7:0]                 col_peers,
  output logic [ENTRY_BITS-1:0]      col_entry,
  input  logic                       credit_return
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(TOP_COL_QUEUE + 1);
  localparam int REQUEST_WIDTH = SPAGE_BITS + 8 + ENTRY_BITS;
  localparam int SLOT_WIDTH = REQUEST_WIDTH + 2 * COUNT_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;
  logic [CREDIT_BITS-1:0]  credits;
  logic [SLOT_WIDTH-1:0]   slot [DEPTH];
  logic [1:0]              completed_seen [DEPTH];   // snapshot reached, per link port

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // HOLD
  // A response count is compared for equality only, and the result is kept per slot, because the
  // completion count goes on past the snapshot while the request waits for a credit. A port with
  // no held response outstanding (hold == completed) is marked reached when the slot is written,
  // since the hold count then moves on with the completion count. A response pushed at the edge
  // of the collapse decision is impossible, since one lookup decides per edge.
  logic [1:0][COUNT_BITS-1:0] snapshot [DEPTH];
  logic [1:0]                 reached [DEPTH];
  logic                       head_clear;
  logic                       none_outstanding;
  logic                       send_head;
  logic                       send_push;
  logic                       enqueue;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      snapshot[i] = slot[i][2*COUNT_BITS-1:0];
      for (int p = 0; p < 2; p++) begin
        reached[i][p] = completed_seen[i][p] || completed[p] == snapshot[i][p];
      end
    end
  end

  // Both tests use flags registered a cycle earlier, which can only hold a request a cycle longer.
  assign head_clear = &completed_seen[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      none_outstanding <= 1'b1;
    end else begin
      none_outstanding <= (hold[0] == completed[0]) && (hold[1] == completed[1]);
    end
  end

  assign send_head = (level != '0) && head_clear && (credits != '0);
  assign send_push = (level == '0) && push && none_outstanding && (credits != '0);
  assign enqueue = push && !send_push;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    slice_gated_register #(.WIDTH(SLOT_WIDTH)) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enqueue && write_pointer == POINTER_BITS'(i)),
      .d       ({push_page, push_peers, push_entry, hold}),
      .q       (slot[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        completed_seen[i] <= '0;
      end
    end else begin
      if (enqueue) begin
        write_pointer <= advance(write_pointer);
      end
      if (send_head) begin
        read_pointer <= advance(read_pointer);
      end
      if (enqueue && !send_head) begin
        level <= level + 1'b1;
      end else if (send_head && !enqueue) begin
        level <= level - 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (enqueue && write_pointer == POINTER_BITS'(i)) begin
          completed_seen[i] <= {hold[1] == completed[1], hold[0] == completed[0]};
        end else begin
          completed_seen[i] <= reached[i];
        end
      end
    end
  end

  assign room_one = (level < LEVEL_BITS'(DEPTH));
  assign room_two = (level < LEVEL_BITS'(DEPTH - 1));

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_page <= '0;
      col_peers <= '0;
      col_entry <= '0;
      credits <= CREDIT_BITS'(TOP_COL_QUEUE);
    end else begin
      col_valid <= send_head || send_push;
      if (send_head) begin
        {col_page, col_peers, col_entry} <= slot[read_pointer][SLOT_WIDTH-1 -: REQUEST_WIDTH];
      end else if (send_push) begin
        {col_page, col_peers, col_entry} <= {push_page, push_peers, push_entry};
      end
      credits <= credits - CREDIT_BITS'(send_head || send_push) + CREDIT_BITS'(credit_return);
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

  push_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    enqueue |-> (level < LEVEL_BITS'(DEPTH) || send_head));
  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credits <= CREDIT_BITS'(TOP_COL_QUEUE));
`endif

endmodule
