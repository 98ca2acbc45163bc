// Lookup decision: new filter and directory rows, response, collapse and table update.
module slice_decide
  import rre_pkg::*;
(
  input  logic                valid,
  input  logic                is_read,
  input  logic                is_write,
  input  logic                is_error,
  input  logic                is_release,
  input  logic                is_age,
  input  logic                is_replay,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [2:0]          peer,
  input  logic                hub,
  input  logic                writer_sharer,
  input  logic                threshold_le_one,
  input  logic                older_write,
  input  logic                grant_pending,      // a REPLICA_GRANT to this peer has not completed

  // ROWS AND COMPARE RESULTS
  input  logic [127:0]        filter_row,
  input  logic [127:0]        directory_row,
  input  logic [3:0]          filter_select,
  input  logic                filter_found,
  input  logic                found_meets,
  input  logic                found_age_zero,
  input  logic [3:0]          directory_hit,
  input  logic [3:0]          directory_free,
  input  logic                directory_free_any,
  input  logic                directory_shared,
  input  logic                directory_collapsing,
  input  logic [7:0]          directory_sharers,
  input  logic                directory_replica,

  // UPDATES
  output logic                filter_write,
  output logic [127:0]        filter_new_row,
  output logic                directory_write,
  output logic [127:0]        directory_new_row,

  // RESULTS
  output logic                respond,
  output logic [3:0]          response_code,
  output logic                response_write,
  output logic                hub_release,
  output logic                collapse,
  output logic [7:0]          collapse_peers,
  output logic                table_decide,
  output logic                table_first,
  output logic                table_wait,
  output logic                table_collapse,
  output logic                table_writer_sharer,
  output logic                table_done
);

  logic [7:0] peer_bit;
  logic [7:0] writer_mask;
  logic       read;
  logic       write;
  logic       wait_older;
  logic       proceed;
  logic       replica;
  logic       meets;
  logic       age_zero;
  logic       grant;
  logic       complete;
  logic       age_change;

  assign peer_bit = 8'b1 << peer;
  assign writer_mask = hub ? 8'd0 : peer_bit;
  assign read = valid && is_read;
  assign write = valid && is_write;

  // READ
  // A sharer whose grant is still on its way gets READ_HOME, and nothing else changes.
  assign replica = read && directory_replica && !grant_pending;
  assign meets = filter_found ? found_meets : threshold_le_one;
  assign age_zero = filter_found ? found_age_zero : 1'b1;
  // No grant while a write to the page holds an entry: its completion may still wait at a port
  // after the write age that blocks grants has been swept back to zero.
  assign grant = read && !directory_replica && meets && age_zero && !directory_collapsing
                 && !older_write && (directory_shared || directory_free_any);

  // WRITE
  assign wait_older = write && !is_replay && older_write;
  assign proceed = write && !wait_older;
  assign collapse_peers = directory_sharers & ~writer_mask;
  assign collapse = proceed && directory_shared && (collapse_peers != 8'd0);
  assign complete = (proceed && !collapse) || (valid && is_release);

  // FILTER ROW
  always_comb begin
    age_change = 1'b0;
    for (int w = 0; w < 4; w++) begin
      logic [31:0] old;
      logic [7:0]  count_next;
      old = filter_row[32*w +: 32];
      count_next = (old[9:2] == 8'hFF) ? 8'hFF : old[9:2] + 8'd1;
      filter_new_row[32*w +: 32] = old;
      if (is_age) begin
        if (old[31] && old[1:0] != 2'd0) begin
          filter_new_row[32*w +: 2] = old[1:0] - 2'd1;
          age_change = 1'b1;
        end
      end else if (filter_select[w] && is_read) begin
        if (filter_found) begin
          filter_new_row[32*w +: 32] = {old[31:10], count_next, old[1:0]};
        end else begin
          filter_new_row[32*w +: 32] = {1'b1, tag, 8'd1, 2'd0};
        end
      end else if (filter_select[w] && is_write) begin
        if (filter_found) begin
          filter_new_row[32*w +: 32] = {old[31:2], 2'd3};
        end else begin
          filter_new_row[32*w +: 32] = {1'b1, tag, 8'd0, 2'd3};
        end
      end
    end
  end

  assign filter_write = (read && !directory_replica) || proceed || (valid && is_age && age_change);

  // DIRECTORY ROW
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [31:0] old;
      logic [7:0]  kept;
      old = directory_row[32*w +: 32];
      kept = old[7:0] & writer_mask;
      directory_new_row[32*w +: 32] = old;
      if (is_read) begin
        if (directory_shared && directory_hit[w]) begin
          directory_new_row[32*w +: 8] = old[7:0] | peer_bit;
        end else if (!directory_shared && directory_free[w]) begin
          directory_new_row[32*w +: 32] = {DIR_SHARED, tag, peer_bit};
        end
      end else if (is_write && directory_hit[w]) begin
        if (collapse_peers != 8'd0) begin
          directory_new_row[32*w + 29 +: 3] = DIR_COLLAPSING;
        end else if (kept == 8'd0) begin
          directory_new_row[32*w +: 32] = '0;
        end else begin
          directory_new_row[32*w +: 8] = kept;
        end
      end else if (is_release && directory_hit[w]) begin
        if (writer_sharer) begin
          directory_new_row[32*w +: 32] = {DIR_SHARED, old[28:8], writer_mask};
        end else begin
          directory_new_row[32*w +: 32] = '0;
        end
      end
    end
  end

  assign directory_write = grant || (proceed && directory_shared)
                           || (valid && is_release && |directory_hit);

  // RESULTS
  always_comb begin
    respond = 1'b0;
    response_code = RSP_READ_HOME;
    response_write = 1'b0;
    hub_release = 1'b0;
    if (read) begin
      respond = 1'b1;
      if (replica) begin
        response_code = RSP_REPLICA;
      end else if (grant) begin
        response_code = RSP_REPLICA_GRANT;
      end
    end else if (valid && is_error) begin
      respond = 1'b1;
      response_code = RSP_ERROR;
    end else if (complete) begin
      if (hub) begin
        hub_release = 1'b1;
      end else begin
        respond = 1'b1;
        response_code = RSP_WRITE_DONE;
        response_write = 1'b1;
      end
    end
  end

  assign table_decide = valid && (is_write || is_release);
  assign table_first = write && !is_replay;
  assign table_wait = wait_older;
  assign table_collapse = collapse;
  assign table_writer_sharer = directory_sharers[peer] && !hub;
  assign table_done = complete;

endmodule
