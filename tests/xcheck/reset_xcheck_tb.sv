// Four-state check that no control output of the engine is unknown once reset has acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic link_req0_ready, link_req1_ready;
  logic link_rsp0_valid, link_rsp1_valid;
  logic [95:0] link_rsp0_data, link_rsp1_data;
  logic link_inv_valid, link_ack_ready;
  logic [95:0] link_inv_data;
  logic [7:0] link_inv_peer_mask;
  logic hub_notice_ready, hub_release_valid;
  logic [63:0] hub_release_data;
  logic ring_in_ready, ring_out_valid;
  logic [15:0] ring_out_data;
  logic [19:0] scan_out;

  int errors = 0;
  int checked_cycles = 0;

  always #0.5555 clk = ~clk;

  initial begin
    #1.37;
    forever #5 ring_clk = ~ring_clk;
  end

  methone_rre dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .link_req0_valid    (1'b0),
    .link_req0_ready    (link_req0_ready),
    .link_req0_data     ('0),
    .link_req1_valid    (1'b0),
    .link_req1_ready    (link_req1_ready),
    .link_req1_data     ('0),
    .link_rsp0_valid    (link_rsp0_valid),
    .link_rsp0_ready    (1'b1),
    .link_rsp0_data     (link_rsp0_data),
    .link_rsp1_valid    (link_rsp1_valid),
    .link_rsp1_ready    (1'b1),
    .link_rsp1_data     (link_rsp1_data),
    .link_inv_valid     (link_inv_valid),
    .link_inv_ready     (1'b1),
    .link_inv_data      (link_inv_data),
    .link_inv_peer_mask (link_inv_peer_mask),
    .link_ack_valid     (1'b0),
    .link_ack_ready     (link_ack_ready),
    .link_ack_data      ('0),
    .hub_notice_valid   (1'b0),
    .hub_notice_ready   (hub_notice_ready),
    .hub_notice_data    ('0),
    .hub_release_valid  (hub_release_valid),
    .hub_release_ready  (1'b1),
    .hub_release_data   (hub_release_data),
    .ring_in_valid      (1'b0),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       ('0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (1'b1),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // CONTROL OUTPUTS
  function automatic bit known(input logic value);
    return !$isunknown(value);
  endfunction

  task automatic check_controls(input string phase);
    logic [11:0] controls;
    controls = {link_req0_ready, link_req1_ready, link_rsp0_valid, link_rsp1_valid,
                link_inv_valid, link_ack_ready, hub_notice_ready, hub_release_valid,
                ring_in_ready, ring_out_valid, 2'b00};
    if ($isunknown(controls)) begin
      errors++;
      if (errors < 10) $display("unknown control output in %s at %0t: %b", phase, $time, controls);
    end
    if (link_rsp0_valid === 1'b1 && $isunknown(link_rsp0_data)) errors++;
    if (link_rsp1_valid === 1'b1 && $isunknown(link_rsp1_data)) errors++;
    if (link_inv_valid === 1'b1 && $isunknown({link_inv_data, link_inv_peer_mask})) errors++;
    if (hub_release_valid === 1'b1 && $isunknown(hub_release_data)) errors++;
    checked_cycles++;
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(posedge ring_clk);
    @(posedge clk);
    repeat (4) @(posedge clk) check_controls("reset");
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (1200) @(posedge clk) check_controls("after reset");
    if (link_req0_ready !== 1'b1 || link_req1_ready !== 1'b1 || hub_notice_ready !== 1'b1) begin
      errors++;
      $display("ports not ready 1200 cycles after reset");
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d cycles", checked_cycles);
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
