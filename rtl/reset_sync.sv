// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  sync_2ff #(.CLEAR_VALUE(1'b0)) u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (rst_sync_n)
  );

endmodule
