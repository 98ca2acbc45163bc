// First-in first-out queue of one slice's messages, each entry behind its own clock gate.
module merge_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0]      write_select;           // one-hot
  logic [PTR_BITS-1:0]   read_ptr;
  logic [DEPTH-1:0]      count;                  // thermometer code
  logic [DEPTH-1:0]      count_pushed;
  logic [DEPTH-1:0]      count_kept;
  logic [WIDTH-1:0]      entry_data [DEPTH];

  // POINTERS
  // A push comes from a slice's output across the die, so it only steers a
  // shift of the thermometer count and meets a one-hot write select at the
  // entry's clock gate.
  assign count_pushed = pop ? count : {count[DEPTH-2:0], 1'b1};
  assign count_kept = pop ? count >> 1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= push ? count_pushed : count_kept;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_select[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry_data[i] = entry_q;
  end

  assign head_valid = count[0];
  assign head_data = entry_data[read_ptr];

  // The sender holds a credit for every entry, so a push never meets a full queue.
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count[DEPTH-1]));

endmodule
