// First-in first-out queue with one clock-gated register bank per entry.
module slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int LEVEL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [LEVEL_BITS-1:0] level
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        storage [DEPTH];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    slice_gated_register #(.WIDTH(WIDTH)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && write_pointer == POINTER_BITS'(i)),
      .d       (push_data),
      .q       (storage[i])
    );
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        level <= level + 1'b1;
      end else if (pop && !push) begin
        level <= level - 1'b1;
      end
    end
  end

  assign head_valid = (level != '0);
  assign head_data = storage[read_pointer];

`ifndef SYNTHESIS
  // CHECKS
  // The slice's reset comes from a register of the top, which can start high for the first
  // edge after power-up, so the checks wait until the reset has been seen once.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  push_into_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && !pop && level == LEVEL_BITS'(DEPTH)));
  pop_from_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(pop && level == '0));
`endif

endmodule
