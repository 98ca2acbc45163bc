// Tag compare, replacement choice and sharer merge on the rows read from the SRAMs.
module slice_compare
  import rre_pkg::*;
(
  input  logic [127:0]         filter_row,
  input  logic [127:0]         directory_row,
  input  logic [TAG_BITS-1:0]  tag,
  input  logic [2:0]           peer,
  input  logic [7:0]           threshold_less_one,
  input  logic                 threshold_zero,

  // FILTER
  output logic [3:0]           filter_hit,
  output logic [3:0]           filter_select,      // hit way, else the way to replace
  output logic                 filter_found,
  output logic                 found_meets,        // count after the read reaches the threshold
  output logic                 found_age_zero,

  // DIRECTORY
  output logic [3:0]           directory_hit,
  output logic [3:0]           directory_free,     // lowest invalid way
  output logic                 directory_free_any,
  output logic                 directory_shared,
  output logic                 directory_collapsing,
  output logic [7:0]           directory_sharers,
  output logic                 directory_replica
);

  logic [3:0]          filter_valid;
  logic [TAG_BITS-1:0] filter_tag [4];
  logic [7:0]          filter_count [4];
  logic [1:0]          filter_age [4];
  logic [2:0]          directory_state [4];
  logic [TAG_BITS-1:0] directory_tag [4];
  logic [7:0]          way_sharers [4];

  // WAY FIELDS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      filter_valid[w] = filter_row[32*w + 31];
      filter_tag[w] = filter_row[32*w + 10 +: TAG_BITS];
      filter_count[w] = filter_row[32*w + 2 +: 8];
      filter_age[w] = filter_row[32*w +: 2];
      directory_state[w] = directory_row[32*w + 29 +: 3];
      directory_tag[w] = directory_row[32*w + 8 +: TAG_BITS];
      way_sharers[w] = directory_row[32*w +: 8];
    end
  end

  // FILTER COMPARE
  logic [3:0] filter_meets;
  logic [3:0] filter_age_zero;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      filter_hit[w] = filter_valid[w] && (filter_tag[w] == tag);
      filter_meets[w] = threshold_zero || (filter_count[w] >= threshold_less_one);
      filter_age_zero[w] = (filter_age[w] == 2'd0);
    end
  end

  assign filter_found = |filter_hit;
  assign found_meets = |(filter_hit & filter_meets);
  assign found_age_zero = |(filter_hit & filter_age_zero);

  // REPLACEMENT
  // Invalid way first, then the lowest count, the lower way winning a tie.
  logic [3:0] victim_invalid;
  logic [3:0] victim_count;
  logic       count_le_01;
  logic       count_le_02;
  logic       count_le_03;
  logic       count_le_12;
  logic       count_le_13;
  logic       count_le_23;

  always_comb begin
    victim_invalid = '0;
    for (int w = 3; w >= 0; w--) begin
      if (!filter_valid[w]) begin
        victim_invalid = '0;
        victim_invalid[w] = 1'b1;
      end
    end
  end

  assign count_le_01 = filter_count[0] <= filter_count[1];
  assign count_le_02 = filter_count[0] <= filter_count[2];
  assign count_le_03 = filter_count[0] <= filter_count[3];
  assign count_le_12 = filter_count[1] <= filter_count[2];
  assign count_le_13 = filter_count[1] <= filter_count[3];
  assign count_le_23 = filter_count[2] <= filter_count[3];

  assign victim_count[0] = count_le_01 && count_le_02 && count_le_03;
  assign victim_count[1] = !count_le_01 && count_le_12 && count_le_13;
  assign victim_count[2] = !count_le_02 && !count_le_12 && count_le_23;
  assign victim_count[3] = !count_le_03 && !count_le_13 && !count_le_23;

  always_comb begin
    if (filter_found) begin
      filter_select = filter_hit;
    end else if (!(&filter_valid)) begin
      filter_select = victim_invalid;
    end else begin
      filter_select = victim_count;
    end
  end

  // DIRECTORY COMPARE AND SHARER MERGE
  logic [3:0] way_shared;
  logic [3:0] way_collapsing;
  logic [3:0] way_invalid;

  always_comb begin
    directory_sharers = '0;
    for (int w = 0; w < 4; w++) begin
      way_invalid[w] = (directory_state[w] == DIR_INVALID);
      way_shared[w] = (directory_state[w] == DIR_SHARED);
      way_collapsing[w] = (directory_state[w] == DIR_COLLAPSING);
      directory_hit[w] = !way_invalid[w] && (directory_tag[w] == tag);
      if (directory_hit[w]) begin
        directory_sharers = directory_sharers | way_sharers[w];
      end
    end
  end

  always_comb begin
    directory_free = '0;
    for (int w = 3; w >= 0; w--) begin
      if (way_invalid[w]) begin
        directory_free = '0;
        directory_free[w] = 1'b1;
      end
    end
  end

  assign directory_free_any = |way_invalid;
  assign directory_shared = |(directory_hit & way_shared);
  assign directory_collapsing = |(directory_hit & way_collapsing);
  assign directory_replica = directory_shared && directory_sharers[peer];

endmodule
