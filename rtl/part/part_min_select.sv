// Lowest key among WIDTH candidates, ties to the lowest index, as a one-hot.
// We compare every pair within groups of eight and then every pair of group
// winners, so the depth is two comparators and two one-hot muxes rather than
// a tree of six comparator stages.
module part_min_select #(
  parameter int WIDTH    = 48,
  parameter int KEY_BITS = 9
) (
  input  logic [WIDTH-1:0][KEY_BITS-1:0] key,
  output logic [WIDTH-1:0]               lowest
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  logic [PADDED-1:0][KEY_BITS-1:0] padded_key;
  logic [GROUPS-1:0][GROUP-1:0]    member_wins;
  logic [GROUPS-1:0][KEY_BITS-1:0] group_key;
  logic [GROUPS-1:0]               group_wins;

  // Pad with the largest key. A pad never wins, because it loses every tie
  // to the lower-numbered real candidate.
  for (genvar index = 0; index < PADDED; index++) begin : g_pad
    if (index < WIDTH) begin : g_real
      assign padded_key[index] = key[index];
    end else begin : g_fill
      assign padded_key[index] = '1;
    end
  end

  // winner within each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP-1:0][GROUP-1:0] not_above;

    always_comb begin
      not_above = '0;
      for (int first = 0; first < GROUP; first++) begin
        for (int second = first + 1; second < GROUP; second++) begin
          not_above[first][second] = padded_key[group * GROUP + first] <= padded_key[group * GROUP + second];
        end
      end
    end

    always_comb begin
      for (int member = 0; member < GROUP; member++) begin
        member_wins[group][member] = 1'b1;
        for (int other = 0; other < GROUP; other++) begin
          if (other > member)
            member_wins[group][member] = member_wins[group][member] & not_above[member][other];
          else if (other < member)
            member_wins[group][member] = member_wins[group][member] & ~not_above[other][member];
        end
      end
    end

    always_comb begin
      group_key[group] = '0;
      for (int member = 0; member < GROUP; member++) begin
        group_key[group] = group_key[group] | (padded_key[group * GROUP + member] & {KEY_BITS{member_wins[group][member]}});
      end
    end
  end

  // winner among the groups
  logic [GROUPS-1:0][GROUPS-1:0] group_not_above;

  always_comb begin
    group_not_above = '0;
    for (int first = 0; first < GROUPS; first++) begin
      for (int second = first + 1; second < GROUPS; second++) begin
        group_not_above[first][second] = group_key[first] <= group_key[second];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_wins[group] = 1'b1;
      for (int other = 0; other < GROUPS; other++) begin
        if (other > group)
          group_wins[group] = group_wins[group] & group_not_above[group][other];
        else if (other < group)
          group_wins[group] = group_wins[group] & ~group_not_above[other][group];
      end
    end
  end

  for (genvar index = 0; index < WIDTH; index++) begin : g_lowest
    assign lowest[index] = group_wins[index / GROUP] & member_wins[index / GROUP][index % GROUP];
  end

endmodule
