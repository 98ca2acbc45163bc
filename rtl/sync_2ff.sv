// Two-flop synchronizer with an asynchronous clear.
module sync_2ff #(
  parameter logic CLEAR_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= CLEAR_VALUE;
      stage2 <= CLEAR_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
