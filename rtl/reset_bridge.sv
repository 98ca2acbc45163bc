// Reset bridge: the other domain's reset, asserted and released at this clock's edges.
module reset_bridge (
  input  logic clk,
  input  logic clear_n,                 // the other domain's raw reset
  input  logic d,                       // release qualifier in the other domain
  output logic q
);

  logic synchronized;

  sync_2ff u_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (d),
    .q       (synchronized)
  );

  // The clear reaches only the synchronizer. This stage passes it on at an edge, so that no
  // logic that takes it into a D input sees it fall inside a setup window.
  always_ff @(posedge clk) begin
    q <= synchronized;
  end

endmodule
