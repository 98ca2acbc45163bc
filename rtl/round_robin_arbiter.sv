// Round-robin arbiter whose priority moves past the last accepted winner.
module round_robin_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         accept,      // the grant is taken this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;      // requests above the last winner
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  assign masked = request & priority_mask;
  assign masked_grant = masked & (~masked + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (|masked) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (accept && (|request)) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
