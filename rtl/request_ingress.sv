// Link and hub request ports, request age, and issue into the slices' input queues.
module request_ingress
  import rre_pkg::*;
#(
  parameter int LINK_DEPTH = 4,
  parameter int HUB_DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_enable,     // low from the moment the core reset asserts
  input  logic                       ports_open,      // every slice initialised
  input  logic                       droop_stall,

  // LINK PORTS
  input  logic [1:0]                 link_valid,
  output logic [1:0]                 link_ready,
  input  logic [1:0][3:0]            link_opcode,
  input  logic [1:0][2:0]            link_peer,
  input  logic [1:0][15:0]           link_tag,
  input  logic [1:0][PAGE_BITS-1:0]  link_page,

  // HUB PORT
  input  logic                       hub_valid,
  output logic                       hub_ready,
  input  logic [15:0]                hub_tag,
  input  logic [PAGE_BITS-1:0]       hub_page,

  // SLICE LINK QUEUES
  output logic [7:0]                 lreq_valid,
  output logic [7:0][SPAGE_BITS-1:0] lreq_page,
  output logic [7:0][1:0]            lreq_class,
  output logic [7:0][2:0]            lreq_peer,
  output logic [7:0][15:0]           lreq_tag,
  output logic [7:0]                 lreq_port,
  input  logic [7:0]                 lreq_credit,

  // SLICE HUB QUEUES
  output logic [7:0]                 hreq_valid,
  output logic [7:0][SPAGE_BITS-1:0] hreq_page,
  output logic [7:0][15:0]           hreq_tag,
  input  logic [7:0]                 hreq_credit,

  output logic                       unknown_op_event
);

  localparam int SLICES = 8;
  localparam int LINK_SLOTS = 2 * LINK_DEPTH;
  localparam int SLOTS = LINK_SLOTS + HUB_DEPTH;

  function automatic logic [1:0] request_class(input logic [3:0] opcode);
    case (opcode)
      OP_READ:          return CLASS_READ;
      OP_WRITE:         return CLASS_WRITE;
      OP_WRITE_PARTIAL: return CLASS_WRITE;
      OP_ATOMIC:        return CLASS_WRITE;
      default:          return CLASS_ERROR;
    endcase
  endfunction

  // PORT HANDSHAKE
  logic [1:0] link_ready_q;
  logic       hub_ready_q;
  logic [1:0] link_accept;
  logic       hub_accept;

  // The stall register and the port reset act on ready directly, so neither
  // waits for another clock edge.
  assign link_ready = link_ready_q & {2{!droop_stall && port_enable}};
  assign hub_ready = hub_ready_q && port_enable;
  assign link_accept = link_valid & link_ready;
  assign hub_accept = hub_valid && hub_ready;

  // SLOT ALLOCATION
  // Link port 0 owns slots 0 to LINK_DEPTH-1, port 1 the next LINK_DEPTH and
  // the hub the last HUB_DEPTH. A request goes into the lowest slot that was
  // free before the edge.
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] allocate;
  logic [SLOTS-1:0] issued;

  for (genvar p = 0; p < 2; p++) begin : g_link_allocate
    logic [LINK_DEPTH-1:0] free;

    assign free = ~slot_valid[p*LINK_DEPTH +: LINK_DEPTH];
    assign allocate[p*LINK_DEPTH +: LINK_DEPTH] = (free & (~free + 1'b1)) & {LINK_DEPTH{link_accept[p]}};
  end

  logic [HUB_DEPTH-1:0] hub_free;

  assign hub_free = ~slot_valid[LINK_SLOTS +: HUB_DEPTH];
  assign allocate[LINK_SLOTS +: HUB_DEPTH] = (hub_free & (~hub_free + 1'b1)) & {HUB_DEPTH{hub_accept}};

  assign valid_next = (slot_valid & ~issued) | allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  // SLOT CONTENTS
  // The slice is kept one-hot, so that the credit, order and crossbar checks need no decode.
  logic [LINK_SLOTS-1:0][SLICES-1:0]     link_slot_slice;
  logic [LINK_SLOTS-1:0][SPAGE_BITS-1:0] link_slot_page;
  logic [LINK_SLOTS-1:0][15:0]           link_slot_tag;
  logic [LINK_SLOTS-1:0][1:0]            link_slot_class;
  logic [LINK_SLOTS-1:0][2:0]            link_slot_peer;
  logic [LINK_SLOTS-1:0]                 link_slot_write;
  logic [HUB_DEPTH-1:0][SLICES-1:0]      hub_slot_slice;
  logic [HUB_DEPTH-1:0][SPAGE_BITS-1:0]  hub_slot_page;
  logic [HUB_DEPTH-1:0][15:0]            hub_slot_tag;

  for (genvar s = 0; s < LINK_SLOTS; s++) begin : g_link_slot
    localparam int P = s / LINK_DEPTH;

    always_ff @(posedge clk) begin
      if (allocate[s]) begin
        link_slot_slice[s] <= SLICES'(1) << link_page[P][2:0];
        link_slot_page[s] <= link_page[P][PAGE_BITS-1:3];
        link_slot_tag[s] <= link_tag[P];
        link_slot_class[s] <= request_class(link_opcode[P]);
        link_slot_peer[s] <= link_peer[P];
        link_slot_write[s] <= (request_class(link_opcode[P]) == CLASS_WRITE);
      end
    end
  end

  for (genvar h = 0; h < HUB_DEPTH; h++) begin : g_hub_slot
    always_ff @(posedge clk) begin
      if (allocate[LINK_SLOTS+h]) begin
        hub_slot_slice[h] <= SLICES'(1) << hub_page[2:0];
        hub_slot_page[h] <= hub_page[PAGE_BITS-1:3];
        hub_slot_tag[h] <= hub_tag;
      end
    end
  end

  logic [SLOTS-1:0][SLICES-1:0] slot_slice;
  logic [SLOTS-1:0]      slot_write;

  assign slot_slice = {hub_slot_slice, link_slot_slice};
  assign slot_write = {{HUB_DEPTH{1'b1}}, link_slot_write};

  // REQUEST AGE
  logic [SLOTS-1:0][SLOTS-1:0] older;

  age_matrix #(.N(SLOTS)) u_age (
    .clk     (clk),
    .rst_n   (rst_n),
    .allocate(allocate),
    .older   (older)
  );

  // SLICE CREDITS
  // Each count is a thermometer code, one bit per queue entry, so that the
  // issue, which is settled last, only steers a shift.
  logic [SLICES-1:0][SLICE_LINK_QUEUE-1:0] link_credits;
  logic [SLICES-1:0][SLICE_HUB_QUEUE-1:0]  hub_credits;
  logic [SLICES-1:0]                       link_credit_return;
  logic [SLICES-1:0]                       hub_credit_return;
  logic [SLICES-1:0]                       link_credit_ok;
  logic [SLICES-1:0]                       hub_credit_ok;
  logic [SLICES-1:0]                       lreq_issue;
  logic [SLICES-1:0]                       hreq_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit_return <= '0;
      hub_credit_return <= '0;
    end else begin
      link_credit_return <= lreq_credit;
      hub_credit_return <= hreq_credit;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_credit
    logic [SLICE_LINK_QUEUE-1:0] link_kept;
    logic [SLICE_LINK_QUEUE-1:0] link_spent;
    logic [SLICE_HUB_QUEUE-1:0]  hub_kept;
    logic [SLICE_HUB_QUEUE-1:0]  hub_spent;

    assign link_kept = link_credit_return[k] ? {link_credits[k][SLICE_LINK_QUEUE-2:0], 1'b1} : link_credits[k];
    assign link_spent = link_credit_return[k] ? link_credits[k] : link_credits[k] >> 1;
    assign hub_kept = hub_credit_return[k] ? {hub_credits[k][SLICE_HUB_QUEUE-2:0], 1'b1} : hub_credits[k];
    assign hub_spent = hub_credit_return[k] ? hub_credits[k] : hub_credits[k] >> 1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_credits[k] <= '1;
        hub_credits[k] <= '1;
      end else begin
        link_credits[k] <= lreq_issue[k] ? link_spent : link_kept;
        hub_credits[k] <= hreq_issue[k] ? hub_spent : hub_kept;
      end
    end

    // A credit is spent in the cycle after its return is registered, one
    // cycle before the count shows it, to shorten the loop through the slice.
    assign link_credit_ok[k] = link_credits[k][0] || link_credit_return[k];
    assign hub_credit_ok[k] = hub_credits[k][0] || hub_credit_return[k];

    credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(link_credit_return[k] && !lreq_issue[k] && link_credits[k][SLICE_LINK_QUEUE-1])
      && !(hub_credit_return[k] && !hreq_issue[k] && hub_credits[k][SLICE_HUB_QUEUE-1]));
  end

  // SLOT ELIGIBILITY
  // A write waits while any port holds an older write for its slice, so
  // writes reach each slice one at a time and in acceptance order.
  logic [SLOTS-1:0] credit_ok;
  logic [SLOTS-1:0] blocked;
  logic [SLOTS-1:0] eligible;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (s < LINK_SLOTS) begin
        credit_ok[s] = |(link_credit_ok & slot_slice[s]);
      end else begin
        credit_ok[s] = |(hub_credit_ok & slot_slice[s]);
      end
      blocked[s] = 1'b0;
      for (int f = 0; f < SLOTS; f++) begin
        if (slot_valid[f] && slot_write[f] && older[f][s] && (|(slot_slice[f] & slot_slice[s]))) begin
          blocked[s] = slot_write[s];
        end
      end
    end
  end

  assign eligible = slot_valid & credit_ok & ~blocked;

  // ISSUE WINDOW OF EACH LINK PORT
  // Either of the two oldest requests of a port may go. The second passes the
  // first only when it is for another slice.
  logic [1:0][LINK_DEPTH-1:0] first_pick;
  logic [1:0][LINK_DEPTH-1:0] second_pick;
  logic [1:0][LINK_DEPTH-1:0] choice;
  logic [1:0][LINK_DEPTH-1:0] alternate;
  logic [1:0][SLICES-1:0]     choice_slice;
  logic [1:0]                 choice_valid;

  for (genvar p = 0; p < 2; p++) begin : g_window
    logic [LINK_DEPTH-1:0] port_valid;
    logic [LINK_DEPTH-1:0] port_eligible;
    logic [SLICES-1:0]     first_slice;
    logic [SLICES-1:0]     second_slice;
    logic                  first_ok;
    logic                  second_ok;

    assign port_valid = slot_valid[p*LINK_DEPTH +: LINK_DEPTH];
    assign port_eligible = eligible[p*LINK_DEPTH +: LINK_DEPTH];

    always_comb begin
      for (int i = 0; i < LINK_DEPTH; i++) begin
        logic [LINK_DEPTH-1:0] ahead;

        for (int j = 0; j < LINK_DEPTH; j++) begin
          ahead[j] = port_valid[j] && older[p*LINK_DEPTH+j][p*LINK_DEPTH+i];
        end
        first_pick[p][i] = port_valid[i] && (ahead == '0);
        second_pick[p][i] = port_valid[i] && (ahead != '0) && ((ahead & (ahead - 1'b1)) == '0);
      end

      first_slice = '0;
      second_slice = '0;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        first_slice = first_slice | ({SLICES{first_pick[p][i]}} & slot_slice[p*LINK_DEPTH+i]);
        second_slice = second_slice | ({SLICES{second_pick[p][i]}} & slot_slice[p*LINK_DEPTH+i]);
      end
    end

    assign first_ok = |(first_pick[p] & port_eligible);
    assign second_ok = (|(second_pick[p] & port_eligible)) && !(|(second_slice & first_slice));

    assign choice[p] = first_ok ? first_pick[p] : (second_ok ? second_pick[p] : '0);
    assign alternate[p] = (first_ok && second_ok) ? second_pick[p] : '0;
    assign choice_slice[p] = first_ok ? first_slice : second_slice;
    assign choice_valid[p] = first_ok || second_ok;
  end

  // CROSSBAR
  // When both ports choose one slice the older request wins, and the other
  // port falls back to its second request, which is always for another slice.
  logic                       conflict;
  logic                       port0_older;
  logic [1:0][LINK_DEPTH-1:0] link_issue;

  always_comb begin
    port0_older = 1'b0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      for (int j = 0; j < LINK_DEPTH; j++) begin
        if (choice[0][i] && choice[1][j] && older[i][LINK_DEPTH+j]) begin
          port0_older = 1'b1;
        end
      end
    end
  end

  assign conflict = choice_valid[0] && choice_valid[1] && (|(choice_slice[0] & choice_slice[1]));
  assign link_issue[0] = (!conflict || port0_older) ? choice[0] : alternate[0];
  assign link_issue[1] = (!conflict || !port0_older) ? choice[1] : alternate[1];

  // HUB STEERING
  // Hub notices are all writes and leave in order.
  logic [HUB_DEPTH-1:0] hub_first;
  logic [HUB_DEPTH-1:0] hub_issue;

  always_comb begin
    for (int i = 0; i < HUB_DEPTH; i++) begin
      logic [HUB_DEPTH-1:0] ahead;

      for (int j = 0; j < HUB_DEPTH; j++) begin
        ahead[j] = slot_valid[LINK_SLOTS+j] && older[LINK_SLOTS+j][LINK_SLOTS+i];
      end
      hub_first[i] = slot_valid[LINK_SLOTS+i] && (ahead == '0);
    end
  end

  assign hub_issue = hub_first & eligible[LINK_SLOTS +: HUB_DEPTH];
  assign issued = {hub_issue, link_issue[1], link_issue[0]};

  // ISSUED REQUEST FIELDS
  logic [1:0]                 port_issue;
  logic [1:0][SLICES-1:0]     port_slice;
  logic [1:0][SPAGE_BITS-1:0] port_page;
  logic [1:0][15:0]           port_tag;
  logic [1:0][1:0]            port_class;
  logic [1:0][2:0]            port_peer;
  logic                       hub_issue_any;
  logic [SLICES-1:0]          hub_issue_slice;
  logic [SPAGE_BITS-1:0]      hub_issue_page;
  logic [15:0]                hub_issue_tag;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_issue[p] = |link_issue[p];
      port_slice[p] = '0;
      port_page[p] = '0;
      port_tag[p] = '0;
      port_class[p] = '0;
      port_peer[p] = '0;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        if (link_issue[p][i]) begin
          port_slice[p] = port_slice[p] | link_slot_slice[p*LINK_DEPTH+i];
          port_page[p] = port_page[p] | link_slot_page[p*LINK_DEPTH+i];
          port_tag[p] = port_tag[p] | link_slot_tag[p*LINK_DEPTH+i];
          port_class[p] = port_class[p] | link_slot_class[p*LINK_DEPTH+i];
          port_peer[p] = port_peer[p] | link_slot_peer[p*LINK_DEPTH+i];
        end
      end
    end

    hub_issue_any = |hub_issue;
    hub_issue_slice = '0;
    hub_issue_page = '0;
    hub_issue_tag = '0;
    for (int i = 0; i < HUB_DEPTH; i++) begin
      if (hub_issue[i]) begin
        hub_issue_slice = hub_issue_slice | hub_slot_slice[i];
        hub_issue_page = hub_issue_page | hub_slot_page[i];
        hub_issue_tag = hub_issue_tag | hub_slot_tag[i];
      end
    end
  end

  // CREDIT SPENDING
  logic [SLICES-1:0] from_port0;
  logic [SLICES-1:0] from_port1;

  for (genvar k = 0; k < SLICES; k++) begin : g_spend
    assign from_port0[k] = port_issue[0] && port_slice[0][k];
    assign from_port1[k] = port_issue[1] && port_slice[1][k];
    assign lreq_issue[k] = from_port0[k] || from_port1[k];
    assign hreq_issue[k] = hub_issue_any && hub_issue_slice[k];

    one_link_request_per_slice : assert property (@(posedge clk) disable iff (!rst_n) !(from_port0[k] && from_port1[k]));
  end

  // ISSUE REGISTERS
  // Link ports 0 and 1, then the hub. Slots and credits move at the issue
  // edge, and the request reaches the slice's request register one edge later
  // on the link and hub paths alike, so each slice still sees acceptance order.
  logic [2:0]                 issue_valid;
  logic [2:0][SLICES-1:0]     issue_slice;
  logic [2:0][SPAGE_BITS-1:0] issue_page;
  logic [2:0][15:0]           issue_tag;
  logic [1:0][1:0]            issue_class;
  logic [1:0][2:0]            issue_peer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {hub_issue_any, port_issue};
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_issue_fields
    always_ff @(posedge clk) begin
      if (port_issue[p]) begin
        issue_slice[p] <= port_slice[p];
        issue_page[p] <= port_page[p];
        issue_tag[p] <= port_tag[p];
        issue_class[p] <= port_class[p];
        issue_peer[p] <= port_peer[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hub_issue_any) begin
      issue_slice[2] <= hub_issue_slice;
      issue_page[2] <= hub_issue_page;
      issue_tag[2] <= hub_issue_tag;
    end
  end

  // SLICE REQUEST REGISTERS
  for (genvar k = 0; k < SLICES; k++) begin : g_request
    logic to_link_queue;
    logic to_hub_queue;
    logic second_port;

    assign second_port = issue_valid[1] && issue_slice[1][k];
    assign to_link_queue = (issue_valid[0] && issue_slice[0][k]) || second_port;
    assign to_hub_queue = issue_valid[2] && issue_slice[2][k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lreq_valid[k] <= 1'b0;
        hreq_valid[k] <= 1'b0;
      end else begin
        lreq_valid[k] <= to_link_queue;
        hreq_valid[k] <= to_hub_queue;
      end
    end

    always_ff @(posedge clk) begin
      if (to_link_queue) begin
        lreq_page[k] <= second_port ? issue_page[1] : issue_page[0];
        lreq_class[k] <= second_port ? issue_class[1] : issue_class[0];
        lreq_peer[k] <= second_port ? issue_peer[1] : issue_peer[0];
        lreq_tag[k] <= second_port ? issue_tag[1] : issue_tag[0];
        lreq_port[k] <= second_port;
      end
    end

    always_ff @(posedge clk) begin
      if (to_hub_queue) begin
        hreq_page[k] <= issue_page[2];
        hreq_tag[k] <= issue_tag[2];
      end
    end
  end

  // READY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready_q <= '0;
      hub_ready_q <= 1'b0;
    end else begin
      link_ready_q[0] <= ports_open && !(&valid_next[0 +: LINK_DEPTH]);
      link_ready_q[1] <= ports_open && !(&valid_next[LINK_DEPTH +: LINK_DEPTH]);
      hub_ready_q <= ports_open && !(&valid_next[LINK_SLOTS +: HUB_DEPTH]);
    end
  end

  // UNKNOWN OPCODES
  // Both ports can take one in the same cycle. They give a single pulse,
  // which only sets the sticky ERROR[1] flag.
  logic [1:0] unknown_accept;

  for (genvar p = 0; p < 2; p++) begin : g_unknown
    assign unknown_accept[p] = link_accept[p] && (request_class(link_opcode[p]) == CLASS_ERROR);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_op_event <= 1'b0;
    end else begin
      unknown_op_event <= |unknown_accept;
    end
  end

endmodule
