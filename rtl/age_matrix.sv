// Relative age of a set of slots, exact for any number of entries in flight.
module age_matrix #(
  parameter int N = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [N-1:0]        allocate,  // slots written at this edge
  output logic [N-1:0][N-1:0] older      // older[i][j]: slot i was written before slot j
);

  // One bit per pair of slots. A slot written at this edge is younger than
  // every other slot, and slots written together are ordered by index.
  for (genvar i = 0; i < N; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < N; j++) begin : g_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_older <= 1'b0;
        end else if (allocate[j]) begin
          first_older <= 1'b1;
        end else if (allocate[i]) begin
          first_older <= 1'b0;
        end
      end

      assign older[i][j] = first_older;
      assign older[j][i] = ~first_older;
    end
  end

endmodule
