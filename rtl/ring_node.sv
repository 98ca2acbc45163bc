// Register ring node: ring-side packet handling, ring registers, and the handshake to the core registers.
module ring_node
  import rre_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // raw, asynchronous
  input  logic        clk,
  input  logic        rst_n,            // raw, asynchronous
  input  logic        core_rst_n,       // core reset after the top's synchronizer, clk domain
  input  logic        scan_en,

  // RING PORTS
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  // SENSOR, ring_clk domain
  output logic [7:0]  sensor_cfg,
  input  logic [11:0] sensor_code,

  // CORE REGISTERS, clk domain
  output logic [7:0]  cfg_threshold,
  output logic [15:0] cfg_age_interval,
  output logic [7:0]  cfg_droop_hold,
  output logic [1:0]  reset_epoch,      // static in the clk domain after core reset
  input  logic        status_init_done,
  input  logic        status_droop_stall,
  input  logic        stray_ack_event,  // one pulse per dropped acknowledgment
  input  logic        unknown_op_event  // one pulse per request with an unknown opcode
);

  typedef enum logic [2:0] {
    RECEIVE_HEADER,
    RECEIVE_DATA,
    EXECUTE,
    WAIT_CORE,
    SEND_HEADER,
    SEND_DATA
  } ring_state_t;

  // RESETS
  logic ring_reset_n;                   // ring reset, released on ring_clk
  logic ring_reset_done;                // two ring edges behind ring_reset_n, for the handshake on both sides
  logic core_reset_done;                // core reset as the ring side sees it, at ring_clk edges

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_sync_n (ring_reset_n)
  );

  sync_2ff u_ring_reset_done (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .d       (ring_reset_n),
    .q       (ring_reset_done)
  );

  // An outstanding core access ends in ERROR two ring edges after rst_n falls, before the core returns.
  // The release lags rst_n by three ring edges, by which time core_rst_n has been released.
  reset_bridge u_core_reset_bridge (
    .clk     (ring_clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_reset_done)
  );

  // PACKET FIELDS
  ring_state_t state;
  logic [15:0] header;
  logic [15:0] data;
  logic [3:0]  hops;
  logic        is_write;
  logic        is_response;
  logic [7:0]  address;
  logic        for_this_node;
  logic        ring_register;
  logic        core_register;

  assign hops = header[RING_HOPS_LSB +: 4];
  assign is_write = header[RING_WRITE_BIT];
  assign is_response = header[RING_RSP_BIT];
  assign address = header[7:0];
  assign for_this_node = !is_response && hops == 4'd0;
  assign ring_register = address inside {REG_ID, REG_SENSOR_CFG, REG_SENSOR_CODE, REG_RESET_EPOCH};
  assign core_register = address inside {REG_THRESHOLD, REG_AGE_INTERVAL, REG_DROOP_HOLD, REG_STATUS,
                                         REG_ERROR, REG_STRAY_ACKS};

  // HANDSHAKE, RING SIDE
  logic        handshake_live;
  logic        request_toggle;
  logic        response_toggle;         // clk domain
  logic        response_toggle_sync;
  logic        response_seen;
  logic        response_event;
  logic [15:0] response_data;           // clk domain, held while response_toggle is unseen
  logic        launch;

  assign handshake_live = ring_reset_done && core_reset_done;
  assign launch = state == EXECUTE && for_this_node && core_register && handshake_live;

  sync_2ff u_response_sync (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .d       (response_toggle),
    .q       (response_toggle_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!handshake_live) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // The seen register follows the synchronized toggle in every cycle and needs no reset. A toggle that
  // arrives while no access waits was left behind by a reset, and is absorbed here.
  always_ff @(posedge ring_clk) begin
    response_seen <= response_toggle_sync;
  end

  assign response_event = response_toggle_sync != response_seen;

  // RING REGISTERS
  logic [11:0] sensor_code_sample;
  logic [1:0]  epoch;
  logic        core_reset_done_previous;
  logic [15:0] ring_read_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      sensor_cfg <= 8'd0;
    end else if (state == EXECUTE && for_this_node && is_write && address == REG_SENSOR_CFG) begin
      sensor_cfg <= data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      sensor_code_sample <= 12'd0;
    end else begin
      sensor_code_sample <= sensor_code;
    end
  end

  // The epoch advances as the core reset begins, so that it has settled before the core leaves reset,
  // and takes the core's copy back once the core runs again. A ring reset alone takes the copy as well.
  // A ring reset during a core reset starts from 0, which the core then loads.
  always_ff @(posedge ring_clk) begin
    core_reset_done_previous <= core_reset_done;
    if (!ring_reset_n) begin
      epoch <= core_reset_done ? reset_epoch : 2'd0;
    end else if (core_reset_done_previous && !core_reset_done) begin
      epoch <= epoch + 2'd1;
    end else if (!core_reset_done_previous && core_reset_done) begin
      epoch <= reset_epoch;
    end
  end

  always_comb begin
    ring_read_data = 16'd0;
    case (address)
      REG_ID:          ring_read_data = ID_VALUE;
      REG_SENSOR_CFG:  ring_read_data[7:0] = sensor_cfg;
      REG_SENSOR_CODE: ring_read_data[11:0] = sensor_code_sample;
      REG_RESET_EPOCH: ring_read_data[1:0] = epoch;
      default:         ring_read_data = 16'd0;
    endcase
  end

  // A write answers the value after it, and only SENSOR_CFG takes writes.
  logic [15:0] ring_answer_data;

  assign ring_answer_data = (is_write && address == REG_SENSOR_CFG) ? {8'd0, data[7:0]} : ring_read_data;

  // PACKET CONTROL
  function automatic logic [15:0] response_header(input logic [15:0] request, input logic error);
    return {4'd0, request[RING_WRITE_BIT], 1'b1, 1'b0, error, request[7:0]};
  endfunction

  logic ring_in_transfer;
  logic ring_out_transfer;

  assign ring_in_transfer = ring_in_valid && ring_in_ready;
  assign ring_out_transfer = ring_out_valid && ring_out_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= RECEIVE_HEADER;
      header <= 16'd0;
      data <= 16'd0;
    end else begin
      case (state)
        RECEIVE_HEADER: begin
          if (ring_in_transfer) begin
            header <= ring_in_data;
            state <= RECEIVE_DATA;
          end
        end

        RECEIVE_DATA: begin
          if (ring_in_transfer) begin
            data <= ring_in_data;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!for_this_node) begin
            if (!is_response) begin
              header[RING_HOPS_LSB +: 4] <= hops - 4'd1;
            end
            state <= SEND_HEADER;
          end else if (ring_register) begin
            header <= response_header(header, 1'b0);
            data <= ring_answer_data;
            state <= SEND_HEADER;
          end else if (launch) begin
            state <= WAIT_CORE;
          end else begin
            header <= response_header(header, 1'b1);
            data <= 16'd0;
            state <= SEND_HEADER;
          end
        end

        WAIT_CORE: begin
          if (!handshake_live) begin
            header <= response_header(header, 1'b1);
            data <= 16'd0;
            state <= SEND_HEADER;
          end else if (response_event) begin
            header <= response_header(header, 1'b0);
            data <= response_data;
            state <= SEND_HEADER;
          end
        end

        SEND_HEADER: begin
          if (ring_out_transfer) begin
            state <= SEND_DATA;
          end
        end

        SEND_DATA: begin
          if (ring_out_transfer) begin
            state <= RECEIVE_HEADER;
          end
        end

        default: state <= RECEIVE_HEADER;
      endcase
    end
  end

  // RING OUTPUTS
  // Both handshake signals drop with ring_rst_n itself, before the first ring edge of the reset.
  assign ring_in_ready = ring_reset_done && (state == RECEIVE_HEADER || state == RECEIVE_DATA);
  assign ring_out_valid = ring_reset_n && (state == SEND_HEADER || state == SEND_DATA);
  assign ring_out_data = state == SEND_DATA ? data : header;

  // CORE SIDE
  ring_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .ring_rst_n         (ring_rst_n),
    .ring_reset_done    (ring_reset_done),
    .request_toggle     (request_toggle),
    .request_index      (address[2:0]),
    .request_write      (is_write),
    .request_data       (data),
    .response_toggle    (response_toggle),
    .response_data      (response_data),
    .ring_epoch         (epoch),
    .cfg_threshold      (cfg_threshold),
    .cfg_age_interval   (cfg_age_interval),
    .cfg_droop_hold     (cfg_droop_hold),
    .reset_epoch        (reset_epoch),
    .status_init_done   (status_init_done),
    .status_droop_stall (status_droop_stall),
    .stray_ack_event    (stray_ack_event),
    .unknown_op_event   (unknown_op_event)
  );

`ifndef SYNTHESIS
  // CHECKS
  // The core's copy crosses to ring_clk as a static value. The core loads it only while in reset, so the
  // copy must hold while rst_n is high and the ring side sees the core running. The check waits until
  // rst_n has been seen low once.
  logic reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  epoch_copy_static: assert property (@(posedge ring_clk) disable iff (!reset_seen)
    (rst_n && $past(rst_n) && core_reset_done && $past(core_reset_done)) |-> (reset_epoch == $past(reset_epoch)));
`endif

endmodule
