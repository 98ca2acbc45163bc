// Droop alarm synchronizer and link ingress stall.
module sensor_if (
  input  logic       clk,
  input  logic       core_rst_n,        // clk domain, synchronous
  input  logic       droop_alarm,       // asynchronous, from the sensor
  input  logic [7:0] cfg_droop_hold,
  output logic       droop_stall        // registered, drops link_req*_ready
);

  logic       alarm_sync;
  logic [7:0] hold_count;

  sync_2ff u_alarm_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (droop_alarm),
    .q       (alarm_sync)
  );

  // STALL
  // No stage may be added between the synchronizer and droop_stall: the link ports must stop taking requests
  // within six clk edges of the alarm, and this path takes three or four.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      droop_stall <= 1'b0;
      hold_count <= 8'd0;
    end else if (alarm_sync) begin
      droop_stall <= 1'b1;
      hold_count <= cfg_droop_hold;
    end else if (hold_count != 8'd0) begin
      droop_stall <= 1'b1;
      hold_count <= hold_count - 8'd1;
    end else begin
      droop_stall <= 1'b0;
    end
  end

endmodule
