// Two-entry output register for a valid/ready port.
module output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,     // low from the moment the core reset asserts
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             can_push,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The second entry takes a push made while the port stalls, so the ready
  // input only steers these flops and never reaches the logic in front.
  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;

  assign main_free = !main_valid || out_ready;
  assign can_push = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : push_data;
    end
  end

  // An empty second entry follows the push data, so out_ready steers only the main entry.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= push_data;
    end
  end

  assign out_valid = main_valid && port_enable;
  assign out_data = main_data;

endmodule
