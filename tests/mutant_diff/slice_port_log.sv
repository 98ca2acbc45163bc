// Logs every change of a slice's outputs, with the edge count, to compare two simulations.
module slice_port_log
  import rre_pkg::*;
(
  input logic clk,
  input logic [1:0] scan_out,
  input logic init_done,
  input logic lreq_credit,
  input logic hreq_credit,
  input logic rsp_valid,
  input logic rsp_port,
  input logic [3:0] rsp_code,
  input logic [2:0] rsp_peer,
  input logic [15:0] rsp_tag,
  input logic [28:0] rsp_page,
  input logic rsp_write,
  input logic [3:0] rsp_entry,
  input logic hrel_valid,
  input logic [28:0] hrel_page,
  input logic [15:0] hrel_tag,
  input logic [3:0] hrel_entry,
  input logic col_valid,
  input logic [28:0] col_page,
  input logic [7:0] col_peers,
  input logic [3:0] col_entry
);
  localparam int W = 2 + 1 + 1 + 1 + 1 + 1 + 4 + 3 + 16 + 29 + 1 + 4 + 1 + 29 + 16 + 4 + 1 + 29 + 8 + 4;
  logic [W-1:0] now, last;
  longint edges = 0;
  int fd;
  string path;
  initial begin
    path = $sformatf("%m");
    if (!$value$plusargs("port_log=%s", path)) path = "port_log";
    path = $sformatf("%s.%m.txt", path);
    fd = $fopen(path, "w");
    last = 'x;
  end
  assign now = {scan_out, init_done, lreq_credit, hreq_credit, rsp_valid, rsp_port, rsp_code, rsp_peer,
                rsp_tag, rsp_page, rsp_write, rsp_entry, hrel_valid, hrel_page, hrel_tag, hrel_entry,
                col_valid, col_page, col_peers, col_entry};
  always @(posedge clk) begin
    edges <= edges + 1;
    if (now !== last) begin
      $fwrite(fd, "%0d %h\n", edges, now);
      last <= now;
    end
  end
endmodule

bind rre_slice slice_port_log u_port_log (.*);
