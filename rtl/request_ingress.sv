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
  logic [SLOTS-1:0] next_free;         // the slot that the port's next request takes

  for (genvar p = 0; p < 2; p++) begin : g_link_allocate
    logic [LINK_DEPTH-1:0] free;

    assign free = ~slot_valid[p*LINK_DEPTH +: LINK_DEPTH];
    assign next_free[p*LINK_DEPTH +: LINK_DEPTH] = free & (~free + 1'b1);
    assign allocate[p*LINK_DEPTH +: LINK_DEPTH] = next_free[p*LINK_DEPTH +: LINK_DEPTH] & {LINK_DEPTH{link_accept[p]}};
  end

  logic [HUB_DEPTH-1:0] hub_free;

  assign hub_free = ~slot_valid[LINK_SLOTS +: HUB_DEPTH];
  assign next_free[LINK_SLOTS +: HUB_DEPTH] = hub_free & (~hub_free + 1'b1);
  assign allocate[LINK_SLOTS +: HUB_DEPTH] = next_free[LINK_SLOTS +: HUB_DEPTH] & {HUB_DEPTH{hub_accept}};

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
  // A free slot follows its port's fields until a request is accepted into it, so that the
  // port's valid and ready reach only the valid bits and the age.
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
      if (next_free[s]) begin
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
      if (next_free[LINK_SLOTS+h]) begin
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
  // Each count is a thermometer code, one bit per queue entry. A request
  // leaves the count one edge after its issue, from the issue register, and
  // until then credit_ok looks one bit higher. A returned credit enters the
  // count straight from the slice's pin. The count thus never waits on the
  // issue select, which settles last, and the select starts from the count
  // alone.
  logic [SLICES-1:0][SLICE_LINK_QUEUE-1:0] link_credits;
  logic [SLICES-1:0][SLICE_HUB_QUEUE-1:0]  hub_credits;
  logic [SLICES-1:0]                       link_credit_ok;
  logic [SLICES-1:0]                       hub_credit_ok;
  logic [SLICES-1:0]                       link_sent;       // in the issue register
  logic [SLICES-1:0]                       hub_sent;

  for (genvar k = 0; k < SLICES; k++) begin : g_credit
    logic [SLICE_LINK_QUEUE-1:0] link_kept;
    logic [SLICE_LINK_QUEUE-1:0] link_spent;
    logic [SLICE_HUB_QUEUE-1:0]  hub_kept;
    logic [SLICE_HUB_QUEUE-1:0]  hub_spent;

    assign link_kept = lreq_credit[k] ? {link_credits[k][SLICE_LINK_QUEUE-2:0], 1'b1} : link_credits[k];
    assign link_spent = lreq_credit[k] ? link_credits[k] : link_credits[k] >> 1;
    assign hub_kept = hreq_credit[k] ? {hub_credits[k][SLICE_HUB_QUEUE-2:0], 1'b1} : hub_credits[k];
    assign hub_spent = hreq_credit[k] ? hub_credits[k] : hub_credits[k] >> 1;

    logic [SLICE_LINK_QUEUE-1:0] link_next;
    logic [SLICE_HUB_QUEUE-1:0]  hub_next;
    logic [1:0]                  link_low;        // copy of the count's two lowest bits
    logic [1:0]                  hub_low;

    assign link_next = link_sent[k] ? link_spent : link_kept;
    assign hub_next = hub_sent[k] ? hub_spent : hub_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_credits[k] <= '1;
        hub_credits[k] <= '1;
      end else begin
        link_credits[k] <= link_next;
        hub_credits[k] <= hub_next;
      end
    end

    // The count is placed by the slice's credit pin. The issue select reads a
    // copy of its two lowest bits, which can be placed beside the select.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_low <= '1;
        hub_low <= '1;
      end else begin
        link_low <= link_next[1:0];
        hub_low <= hub_next[1:0];
      end
    end

    assign link_credit_ok[k] = link_sent[k] ? link_low[1] : link_low[0];
    assign hub_credit_ok[k] = hub_sent[k] ? hub_low[1] : hub_low[0];

    low_copy_matches : assert property (@(posedge clk) disable iff (!rst_n)
      link_low == link_credits[k][1:0] && hub_low == hub_credits[k][1:0]);

    credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(lreq_credit[k] && !link_sent[k] && link_credits[k][SLICE_LINK_QUEUE-1])
      && !(hreq_credit[k] && !hub_sent[k] && hub_credits[k][SLICE_HUB_QUEUE-1]));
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
  // first only when it is for another slice. Everything that depends only on
  // the slots is formed beside the eligibility, which settles last.
  logic [1:0][LINK_DEPTH-1:0]  first_pick;
  logic [1:0][LINK_DEPTH-1:0]  second_pick;
  logic [1:0][SLICES-1:0]      first_slice;
  logic [1:0][SLICES-1:0]      second_slice;
  logic [1:0]                  first_ok;
  logic [1:0]                  second_ok;
  logic [1:0][SPAGE_BITS-1:0]  first_page;
  logic [1:0][SPAGE_BITS-1:0]  second_page;
  logic [1:0][15:0]            first_tag;
  logic [1:0][15:0]            second_tag;
  logic [1:0][1:0]             first_class;
  logic [1:0][1:0]             second_class;
  logic [1:0][2:0]             first_peer;
  logic [1:0][2:0]             second_peer;

  for (genvar p = 0; p < 2; p++) begin : g_window
    logic [LINK_DEPTH-1:0] port_valid;
    logic [LINK_DEPTH-1:0] port_eligible;
    logic                  second_elsewhere;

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

      first_slice[p] = '0;
      second_slice[p] = '0;
      first_page[p] = '0;
      second_page[p] = '0;
      first_tag[p] = '0;
      second_tag[p] = '0;
      first_class[p] = '0;
      second_class[p] = '0;
      first_peer[p] = '0;
      second_peer[p] = '0;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        if (first_pick[p][i]) begin
          first_slice[p] = first_slice[p] | slot_slice[p*LINK_DEPTH+i];
          first_page[p] = first_page[p] | link_slot_page[p*LINK_DEPTH+i];
          first_tag[p] = first_tag[p] | link_slot_tag[p*LINK_DEPTH+i];
          first_class[p] = first_class[p] | link_slot_class[p*LINK_DEPTH+i];
          first_peer[p] = first_peer[p] | link_slot_peer[p*LINK_DEPTH+i];
        end
        if (second_pick[p][i]) begin
          second_slice[p] = second_slice[p] | slot_slice[p*LINK_DEPTH+i];
          second_page[p] = second_page[p] | link_slot_page[p*LINK_DEPTH+i];
          second_tag[p] = second_tag[p] | link_slot_tag[p*LINK_DEPTH+i];
          second_class[p] = second_class[p] | link_slot_class[p*LINK_DEPTH+i];
          second_peer[p] = second_peer[p] | link_slot_peer[p*LINK_DEPTH+i];
        end
      end
    end

    assign second_elsewhere = !(|(second_slice[p] & first_slice[p]));
    assign first_ok[p] = |(first_pick[p] & port_eligible);
    assign second_ok[p] = (|(second_pick[p] & port_eligible)) && second_elsewhere;
  end

  // CROSSBAR
  // When both ports choose one slice the older request wins, and the other
  // port falls back to its second request, which is always for another slice.
  // Clash and age are formed for each pairing of the two picks of each port,
  // and the choice only selects among them.
  logic [1:0][1:0] clash;            // [port 0 pick][port 1 pick], 0 first, 1 second
  logic [1:0][1:0] port0_ahead;
  logic [1:0][1:0][LINK_DEPTH-1:0] picks;
  logic [1:0][1:0][SLICES-1:0]     pick_slice;

  assign picks = {second_pick[1], first_pick[1], second_pick[0], first_pick[0]};
  assign pick_slice = {second_slice[1], first_slice[1], second_slice[0], first_slice[0]};

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        clash[a][b] = |(pick_slice[0][a] & pick_slice[1][b]);
        port0_ahead[a][b] = 1'b0;
        for (int i = 0; i < LINK_DEPTH; i++) begin
          for (int j = 0; j < LINK_DEPTH; j++) begin
            if (picks[0][a][i] && picks[1][b][j] && older[i][LINK_DEPTH+j]) begin
              port0_ahead[a][b] = 1'b1;
            end
          end
        end
      end
    end
  end

  logic [1:0] choose_first;
  logic [1:0] choose_second;
  logic       conflict;
  logic       port0_older;
  logic [1:0] keep_choice;
  logic [1:0] take_first;
  logic [1:0] take_second;
  logic [1:0][LINK_DEPTH-1:0] link_issue;

  assign choose_first = first_ok;
  assign choose_second = ~first_ok & second_ok;

  always_comb begin
    conflict = 1'b0;
    port0_older = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        logic both;

        both = (a == 0 ? choose_first[0] : choose_second[0]) && (b == 0 ? choose_first[1] : choose_second[1]);
        conflict = conflict | (both && clash[a][b]);
        port0_older = port0_older | (both && port0_ahead[a][b]);
      end
    end
  end

  assign keep_choice[0] = !conflict || port0_older;
  assign keep_choice[1] = !conflict || !port0_older;

  for (genvar p = 0; p < 2; p++) begin : g_take
    assign take_first[p] = keep_choice[p] && choose_first[p];
    assign take_second[p] = keep_choice[p] ? choose_second[p] : (first_ok[p] && second_ok[p]);
    assign link_issue[p] = ({LINK_DEPTH{take_first[p]}} & first_pick[p]) | ({LINK_DEPTH{take_second[p]}} & second_pick[p]);
  end

  // HUB STEERING
  // Hub notices are all writes and leave in order.
  logic [HUB_DEPTH-1:0]  hub_first;
  logic [HUB_DEPTH-1:0]  hub_issue;
  logic                  hub_issue_any;
  logic [SLICES-1:0]     hub_first_slice;
  logic [SPAGE_BITS-1:0] hub_first_page;
  logic [15:0]           hub_first_tag;

  always_comb begin
    for (int i = 0; i < HUB_DEPTH; i++) begin
      logic [HUB_DEPTH-1:0] ahead;

      for (int j = 0; j < HUB_DEPTH; j++) begin
        ahead[j] = slot_valid[LINK_SLOTS+j] && older[LINK_SLOTS+j][LINK_SLOTS+i];
      end
      hub_first[i] = slot_valid[LINK_SLOTS+i] && (ahead == '0);
    end

    hub_first_slice = '0;
    hub_first_page = '0;
    hub_first_tag = '0;
    for (int i = 0; i < HUB_DEPTH; i++) begin
      if (hub_first[i]) begin
        hub_first_slice = hub_first_slice | hub_slot_slice[i];
        hub_first_page = hub_first_page | hub_slot_page[i];
        hub_first_tag = hub_first_tag | hub_slot_tag[i];
      end
    end
  end

  assign hub_issue = hub_first & eligible[LINK_SLOTS +: HUB_DEPTH];
  assign hub_issue_any = |hub_issue;
  assign issued = {hub_issue, link_issue[1], link_issue[0]};

  // ONE LINK REQUEST PER SLICE
  logic [1:0]             port_issue;
  logic [1:0][SLICES-1:0] port_slice;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign port_issue[p] = take_first[p] || take_second[p];
    assign port_slice[p] = take_first[p] ? first_slice[p] : second_slice[p];
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_one_request
    one_link_request_per_slice : assert property (@(posedge clk) disable iff (!rst_n)
      !(port_issue[0] && port_slice[0][k] && port_issue[1] && port_slice[1][k]));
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

  // A port's fields load whenever it has a choice, also when the crossbar
  // holds it back, since issue_valid alone marks a request.
  for (genvar p = 0; p < 2; p++) begin : g_issue_fields
    always_ff @(posedge clk) begin
      if (first_ok[p] || second_ok[p]) begin
        issue_slice[p] <= port_slice[p];
        issue_page[p] <= take_first[p] ? first_page[p] : second_page[p];
        issue_tag[p] <= take_first[p] ? first_tag[p] : second_tag[p];
        issue_class[p] <= take_first[p] ? first_class[p] : second_class[p];
        issue_peer[p] <= take_first[p] ? first_peer[p] : second_peer[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hub_issue_any) begin
      issue_slice[2] <= hub_first_slice;
      issue_page[2] <= hub_first_page;
      issue_tag[2] <= hub_first_tag;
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
    assign link_sent[k] = to_link_queue;
    assign hub_sent[k] = to_hub_queue;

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
