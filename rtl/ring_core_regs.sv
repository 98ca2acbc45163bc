// Core side of the register ring: the core registers and their end of the ring handshake.
module ring_core_regs
  import rre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // raw, asynchronous
  input  logic        core_rst_n,         // clk domain
  input  logic        scan_en,

  // RING SIDE, ring_clk domain
  input  logic        ring_rst_n,         // raw, asynchronous
  input  logic        ring_reset_done,
  input  logic        request_toggle,
  input  logic [2:0]  request_index,      // held from the toggle until the response
  input  logic        request_write,
  input  logic [15:0] request_data,
  output logic        response_toggle,
  output logic [15:0] response_data,      // held from the toggle until the next access
  input  logic [1:0]  ring_epoch,

  // CORE
  output logic [7:0]  cfg_threshold,
  output logic [15:0] cfg_age_interval,
  output logic [7:0]  cfg_droop_hold,
  output logic [1:0]  reset_epoch,
  input  logic        status_init_done,
  input  logic        status_droop_stall,
  input  logic        stray_ack_event,
  input  logic        unknown_op_event
);

  localparam logic [2:0] INDEX_THRESHOLD = REG_THRESHOLD[2:0];
  localparam logic [2:0] INDEX_AGE_INTERVAL = REG_AGE_INTERVAL[2:0];
  localparam logic [2:0] INDEX_DROOP_HOLD = REG_DROOP_HOLD[2:0];
  localparam logic [2:0] INDEX_STATUS = REG_STATUS[2:0];
  localparam logic [2:0] INDEX_ERROR = REG_ERROR[2:0];
  localparam logic [2:0] INDEX_STRAY_ACKS = REG_STRAY_ACKS[2:0];

  // RESETS
  logic ring_reset_seen;                  // ring reset as the core side sees it
  logic handshake_live;

  // The handshake stops one or two clk edges after ring_rst_n falls, well before a toggle that the ring
  // reset clears can pass the request synchronizer.
  reset_bridge u_ring_reset_bridge (
    .clk     (clk),
    .clear_n (ring_rst_n),
    .d       (ring_reset_done),
    .q       (ring_reset_seen)
  );

  assign handshake_live = core_rst_n && ring_reset_seen;

  // REQUEST
  logic        request_toggle_sync;
  logic        request_seen;
  logic        request_event;
  logic        request_clk;
  logic [2:0]  access_index;
  logic        access_write;
  logic [15:0] access_data;
  logic        access_pending;

  sync_2ff u_request_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (request_toggle),
    .q       (request_toggle_sync)
  );

  // The seen register follows the synchronized toggle in every cycle and needs no reset. A toggle that
  // arrives while either reset holds the handshake was left behind by that reset, and is absorbed here.
  always_ff @(posedge clk) begin
    request_seen <= request_toggle_sync;
  end

  assign request_event = handshake_live && request_toggle_sync != request_seen;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_event || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!core_rst_n) begin
      access_index <= 3'd0;
      access_write <= 1'b0;
      access_data <= 16'd0;
    end else begin
      access_index <= request_index;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_live) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= request_event;
    end
  end

  // CONFIGURATION REGISTERS
  logic write_access;
  logic threshold_clk;
  logic age_interval_clk;
  logic droop_hold_clk;

  assign write_access = access_pending && access_write;

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (!core_rst_n || (write_access && access_index == INDEX_THRESHOLD)),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  clock_gate u_age_interval_gate (
    .clk       (clk),
    .enable    (!core_rst_n || (write_access && access_index == INDEX_AGE_INTERVAL)),
    .scan_en   (scan_en),
    .gated_clk (age_interval_clk)
  );

  clock_gate u_droop_hold_gate (
    .clk       (clk),
    .enable    (!core_rst_n || (write_access && access_index == INDEX_DROOP_HOLD)),
    .scan_en   (scan_en),
    .gated_clk (droop_hold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!core_rst_n) begin
      cfg_threshold <= THRESHOLD_RESET;
    end else begin
      cfg_threshold <= access_data[7:0];
    end
  end

  always_ff @(posedge age_interval_clk) begin
    if (!core_rst_n) begin
      cfg_age_interval <= AGE_INTERVAL_RESET;
    end else begin
      cfg_age_interval <= access_data;
    end
  end

  always_ff @(posedge droop_hold_clk) begin
    if (!core_rst_n) begin
      cfg_droop_hold <= DROOP_HOLD_RESET;
    end else begin
      cfg_droop_hold <= access_data[7:0];
    end
  end

  // ERROR FLAGS AND STRAY COUNT
  logic [1:0]  error_flags;               // [0] stray acknowledgment, [1] unknown opcode
  logic [1:0]  error_clear;
  logic [15:0] stray_count;
  logic        stray_clear;

  assign error_clear = write_access && access_index == INDEX_ERROR ? access_data[1:0] : 2'd0;
  assign stray_clear = write_access && access_index == INDEX_STRAY_ACKS;

  // An event in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_flags <= 2'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {unknown_op_event, stray_ack_event};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stray_count <= 16'd0;
    end else if (stray_clear) begin
      stray_count <= {15'd0, stray_ack_event};
    end else if (stray_ack_event && stray_count != 16'hFFFF) begin
      stray_count <= stray_count + 16'd1;
    end
  end

  // RESPONSE
  logic [15:0] read_data;

  always_comb begin
    read_data = 16'd0;
    case (access_index)
      INDEX_THRESHOLD:    read_data[7:0] = cfg_threshold;
      INDEX_AGE_INTERVAL: read_data = cfg_age_interval;
      INDEX_DROOP_HOLD:   read_data[7:0] = cfg_droop_hold;
      INDEX_STATUS:       read_data[1:0] = {status_droop_stall, status_init_done};
      INDEX_ERROR:        read_data[1:0] = error_flags;
      INDEX_STRAY_ACKS:   read_data = stray_count;
      default:            read_data = 16'd0;
    endcase
  end

  // The answer is taken one edge after the access, so that it holds the value after a write.
  logic access_answer;

  always_ff @(posedge clk) begin
    if (!handshake_live) begin
      access_answer <= 1'b0;
    end else begin
      access_answer <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      response_data <= 16'd0;
    end else if (access_answer) begin
      response_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_live) begin
      response_toggle <= 1'b0;
    end else if (access_answer) begin
      response_toggle <= !response_toggle;
    end
  end

  // RESET EPOCH
  // Loaded only while the core is in reset, so it stays static while the core runs, also across a ring reset
  // alone. The ring side settles its count within three ring periods of rst_n, before core_rst_n is released.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_epoch <= ring_epoch;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The epoch crosses from ring_clk as a static value. While the ring side runs, the core sees it change
  // only inside its own reset and with one more edge of that reset to follow, so the last load takes a
  // settled value. The check waits until rst_n has been seen low once.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  epoch_moves_in_core_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    (ring_reset_seen && $past(ring_reset_seen) && $past(ring_reset_seen, 2) && $past(ring_epoch) != $past(ring_epoch, 2))
      |-> (!core_rst_n && !$past(core_rst_n)));
`endif

endmodule
