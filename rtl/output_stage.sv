// Two-entry output queue for a valid/ready port.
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

  // The port's ready moves only the read side (three flops). The entries are
  // written from the push side alone, and the read select picks the head on
  // the way to the port.
  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] entry_data [2];
  logic             write_select;
  logic             read_select;
  logic             pop;

  assign pop = out_valid && out_ready;
  assign can_push = !(&entry_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_select == 1'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_select == 1'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        write_select <= !write_select;
      end
      if (pop) begin
        read_select <= !read_select;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_select == 1'(i)) begin
        entry_data[i] <= push_data;
      end
    end
  end

  assign out_valid = entry_valid[read_select] && port_enable;
  assign out_data = entry_data[read_select];

  // The sender waits on can_push, so a push always meets a free entry.
  push_free : assert property (@(posedge clk) disable iff (!rst_n) push |-> !entry_valid[write_select]);

endmodule
