// Response, hub release and collapse queues of a slice, with their credits and port registers.
module slice_output_queues
  import rre_pkg::*;
#(
  parameter int RSP_DEPTH = 4,
  parameter int HREL_DEPTH = 2,
  parameter int COL_DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // RESULTS OF THE DECISION
  input  logic                  rsp_push,
  input  logic                  hrel_push,
  input  logic                  col_push,
  input  logic                  result_port,
  input  logic [3:0]            result_code,
  input  logic [2:0]            result_peer,
  input  logic [15:0]           result_tag,
  input  logic [SPAGE_BITS-1:0] result_page,
  input  logic                  result_write,
  input  logic [ENTRY_BITS-1:0] result_entry,
  input  logic [7:0]            collapse_peers,

  // ROOM
  output logic [1:0]            rsp_room_one,
  output logic [1:0]            rsp_room_two,
  output logic                  hrel_room_one,
  output logic                  hrel_room_two,
  output logic                  col_room_one,
  output logic                  col_room_two,

  // CREDITS AND COMPLETIONS FROM THE TOP
  input  logic [1:0]            rsp_credit_return,
  input  logic                  hrel_credit_return,
  input  logic                  col_credit_return,
  input  logic [1:0]            rsp_completed,
  output logic [7:0]            grant_pending,      // a REPLICA_GRANT to this peer has not completed

  // RESPONSE PORT
  output logic                  rsp_valid,
  output logic                  rsp_port,
  output logic [3:0]            rsp_code,
  output logic [2:0]            rsp_peer,
  output logic [15:0]           rsp_tag,
  output logic [SPAGE_BITS-1:0] rsp_page,
  output logic                  rsp_write,
  output logic [ENTRY_BITS-1:0] rsp_entry,

  // HUB RELEASE PORT
  output logic                  hrel_valid,
  output logic [SPAGE_BITS-1:0] hrel_page,
  output logic [15:0]           hrel_tag,
  output logic [ENTRY_BITS-1:0] hrel_entry,

  // COLLAPSE PORT
  output logic                  col_valid,
  output logic [SPAGE_BITS-1:0] col_page,
  output logic [7:0]            col_peers,
  output logic [ENTRY_BITS-1:0] col_entry
);

  localparam int RSP_WIDTH = 4 + 3 + 16 + SPAGE_BITS + 1 + ENTRY_BITS;
  localparam int HREL_WIDTH = SPAGE_BITS + 16 + ENTRY_BITS;
  localparam int RSP_LEVEL_BITS = $clog2(RSP_DEPTH + 1);
  localparam int HREL_LEVEL_BITS = $clog2(HREL_DEPTH + 1);
  localparam int RSP_CREDIT_BITS = $clog2(TOP_RSP_QUEUE + 1);
  localparam int HREL_CREDIT_BITS = $clog2(TOP_HREL_QUEUE + 1);
  localparam int COUNT_BITS = 6;

  // RESPONSE QUEUES, ONE PER LINK PORT
  logic [1:0]                     rsp_head_valid;
  logic [RSP_WIDTH-1:0]           rsp_head [2];
  logic [RSP_LEVEL_BITS-1:0]      rsp_level [2];
  logic [1:0]                     rsp_ready;
  logic [1:0]                     rsp_send;
  logic [1:0][RSP_CREDIT_BITS-1:0] rsp_credits;
  logic                           rsp_turn;              // ties alternate between the ports

  for (genvar p = 0; p < 2; p++) begin : g_rsp
    slice_fifo #(
      .WIDTH (RSP_WIDTH),
      .DEPTH (RSP_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (rsp_push && result_port == p[0]),
      .push_data  ({result_code, result_peer, result_tag, result_page, result_write, result_entry}),
      .pop        (rsp_send[p]),
      .head_valid (rsp_head_valid[p]),
      .head_data  (rsp_head[p]),
      .level      (rsp_level[p])
    );

    assign rsp_room_one[p] = (rsp_level[p] < RSP_LEVEL_BITS'(RSP_DEPTH));
    assign rsp_room_two[p] = (rsp_level[p] < RSP_LEVEL_BITS'(RSP_DEPTH - 1));
    assign rsp_ready[p] = rsp_head_valid[p] && (rsp_credits[p] != '0);
  end

  assign rsp_send[1] = rsp_ready[1] && (!rsp_ready[0] || rsp_turn);
  assign rsp_send[0] = rsp_ready[0] && !rsp_send[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_port <= 1'b0;
      {rsp_code, rsp_peer, rsp_tag, rsp_page, rsp_write, rsp_entry} <= '0;
      rsp_turn <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        rsp_credits[p] <= RSP_CREDIT_BITS'(TOP_RSP_QUEUE);
      end
    end else begin
      rsp_valid <= |rsp_send;
      if (|rsp_send) begin
        rsp_port <= rsp_send[1];
        {rsp_code, rsp_peer, rsp_tag, rsp_page, rsp_write, rsp_entry} <= rsp_head[rsp_send[1]];
        rsp_turn <= rsp_send[0];
      end
      for (int p = 0; p < 2; p++) begin
        rsp_credits[p] <= rsp_credits[p] - RSP_CREDIT_BITS'(rsp_send[p])
                          + RSP_CREDIT_BITS'(rsp_credit_return[p]);
      end
    end
  end

  // RESPONSE COUNTS FOR THE COLLAPSE HOLD
  // A collapse waits only for the REPLICA, REPLICA_GRANT and WRITE_DONE responses issued before
  // it, since a READ_HOME or ERROR leaves the peer no copy that an invalidation could overtake.
  // Responses complete in issue order at each link port, so the hold count of a port is the issue
  // count just after its last such response. While none of them is outstanding, the hold count
  // follows the completion count, so that hold == completed means that none is outstanding.
  logic [1:0][COUNT_BITS-1:0] issued;
  logic [1:0][COUNT_BITS-1:0] completed;
  logic [1:0][COUNT_BITS-1:0] hold;
  logic                       result_holds;

  assign result_holds = (result_code == RSP_REPLICA) || (result_code == RSP_REPLICA_GRANT)
                        || (result_code == RSP_WRITE_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      completed <= '0;
      hold <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (rsp_push && result_port == p[0]) begin
          issued[p] <= issued[p] + 1'b1;
        end
        if (rsp_completed[p]) begin
          completed[p] <= completed[p] + 1'b1;
        end
        if (rsp_push && result_port == p[0] && result_holds) begin
          hold[p] <= issued[p] + 1'b1;
        end else if (hold[p] == completed[p]) begin
          hold[p] <= completed[p] + COUNT_BITS'(rsp_completed[p]);
        end
      end
    end
  end

  // GRANTS IN FLIGHT
  // A read by a peer whose REPLICA_GRANT has not yet completed is answered READ_HOME, because a
  // REPLICA on the other link port could reach the peer ahead of the grant. Each peer has a hold
  // count per port, kept like the collapse hold. A grant pushed at the last edge counts at once,
  // so the registered comparison may lag by one edge.
  logic [7:0][1:0][COUNT_BITS-1:0] grant_hold;
  logic [7:0]                      grant_open;
  logic [7:0]                      grant_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_hold <= '0;
      grant_open <= '0;
      grant_pushed <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        grant_pushed[q] <= rsp_push && result_code == RSP_REPLICA_GRANT && result_peer == q[2:0];
        grant_open[q] <= (grant_hold[q][0] != completed[0]) || (grant_hold[q][1] != completed[1]);
        for (int p = 0; p < 2; p++) begin
          if (rsp_push && result_port == p[0] && result_code == RSP_REPLICA_GRANT
              && result_peer == q[2:0]) begin
            grant_hold[q][p] <= issued[p] + 1'b1;
          end else if (grant_hold[q][p] == completed[p]) begin
            grant_hold[q][p] <= completed[p] + COUNT_BITS'(rsp_completed[p]);
          end
        end
      end
    end
  end

  assign grant_pending = grant_open | grant_pushed;

  // HUB RELEASE QUEUE
  logic                        hrel_head_valid;
  logic [HREL_WIDTH-1:0]       hrel_head;
  logic [HREL_LEVEL_BITS-1:0]  hrel_level;
  logic                        hrel_send;
  logic [HREL_CREDIT_BITS-1:0] hrel_credits;

  slice_fifo #(
    .WIDTH (HREL_WIDTH),
    .DEPTH (HREL_DEPTH)
  ) u_hrel_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (hrel_push),
    .push_data  ({result_page, result_tag, result_entry}),
    .pop        (hrel_send),
    .head_valid (hrel_head_valid),
    .head_data  (hrel_head),
    .level      (hrel_level)
  );

  assign hrel_room_one = (hrel_level < HREL_LEVEL_BITS'(HREL_DEPTH));
  assign hrel_room_two = (hrel_level < HREL_LEVEL_BITS'(HREL_DEPTH - 1));
  assign hrel_send = hrel_head_valid && (hrel_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrel_valid <= 1'b0;
      {hrel_page, hrel_tag, hrel_entry} <= '0;
      hrel_credits <= HREL_CREDIT_BITS'(TOP_HREL_QUEUE);
    end else begin
      hrel_valid <= hrel_send;
      if (hrel_send) begin
        {hrel_page, hrel_tag, hrel_entry} <= hrel_head;
      end
      hrel_credits <= hrel_credits - HREL_CREDIT_BITS'(hrel_send)
                      + HREL_CREDIT_BITS'(hrel_credit_return);
    end
  end

  // COLLAPSE QUEUE
  slice_collapse_queue #(
    .DEPTH      (COL_DEPTH),
    .COUNT_BITS (COUNT_BITS)
  ) u_collapse_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (col_push),
    .push_page     (result_page),
    .push_peers    (collapse_peers),
    .push_entry    (result_entry),
    .room_one      (col_room_one),
    .room_two      (col_room_two),
    .hold          (hold),
    .completed     (completed),
    .col_valid     (col_valid),
    .col_page      (col_page),
    .col_peers     (col_peers),
    .col_entry     (col_entry),
    .credit_return (col_credit_return)
  );

`ifndef SYNTHESIS
  // CHECKS
  // The slice's reset comes from a register of the top, which can start high for the first
  // edge after power-up, so the checks wait until the reset has been seen once.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  rsp_credit_bound_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_credits[0] <= RSP_CREDIT_BITS'(TOP_RSP_QUEUE));
  rsp_credit_bound_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_credits[1] <= RSP_CREDIT_BITS'(TOP_RSP_QUEUE));
  // The hold count lies between the completion and the issue counts of its port.
  hold_bound_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    COUNT_BITS'(hold[0] - completed[0]) <= COUNT_BITS'(issued[0] - completed[0]));
  hold_bound_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    COUNT_BITS'(hold[1] - completed[1]) <= COUNT_BITS'(issued[1] - completed[1]));
  // A grant's hold count lies between the completion and the issue counts of its port.
  for (genvar q = 0; q < 8; q++) begin : grant_bounds
    for (genvar p = 0; p < 2; p++) begin : port
      grant_hold_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        COUNT_BITS'(grant_hold[q][p] - completed[p]) <= COUNT_BITS'(issued[p] - completed[p]));
    end
  end
  hrel_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    hrel_credits <= HREL_CREDIT_BITS'(TOP_HREL_QUEUE));
`endif

endmodule
