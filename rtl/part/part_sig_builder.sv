// Path signatures from four retire lanes (T1). A path starts at its first
// branch, takes one outcome bit per branch and closes after a backward taken
// branch or its sixteenth branch, so up to four paths close per cycle. We find
// every close from the open length and the lane positions directly, then give
// each lane its place in its path, which keeps the four lanes in parallel.
module part_sig_builder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][41:0] lane_pc,
  input  logic [3:0]       lane_taken,
  input  logic [3:0]       lane_backward,
  output logic [3:0]       path_valid,
  output logic [3:0][41:0] path_start,
  output logic [3:0][15:0] path_outcomes,
  output logic [3:0][4:0]  path_length
);

  logic [41:0] open_start;
  logic [15:0] open_outcomes;
  logic [4:0]  open_length;

  // closes
  logic [3:0][4:0] lane_offset;
  logic [3:0]      backward_taken;
  logic [3:0]      length_close;
  logic [3:0]      close;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_offset[lane] = open_length;
      for (int earlier = 0; earlier < lane; earlier++)
        lane_offset[lane] = lane_offset[lane] + {4'b0, lane_valid[earlier]};
      backward_taken[lane] = lane_valid[lane] & lane_taken[lane] & lane_backward[lane];
    end
  end

  // A length close needs the open path to reach 15 with no close earlier in
  // the cycle. Only a backward taken close can come earlier, because a second
  // length close would need more than 16 branches.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      length_close[lane] = lane_valid[lane] & (lane_offset[lane] == 5'd15);
      for (int earlier = 0; earlier < lane; earlier++)
        length_close[lane] = length_close[lane] & ~backward_taken[earlier];
      close[lane] = backward_taken[lane] | length_close[lane];
    end
  end

  // Lane 4 stands for the open path after the last lane.
  logic [4:0][3:0]  same_path;
  logic [4:0]       carried;
  logic [4:0][4:0]  position;
  logic [4:0][15:0] outcomes;
  logic [4:0][41:0] start;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      carried[lane] = open_length != 5'd0;
      for (int earlier = 0; earlier < 4; earlier++) begin
        same_path[lane][earlier] = 1'b0;
        if (earlier < lane) begin
          same_path[lane][earlier] = lane_valid[earlier];
          for (int between = earlier; between < lane; between++)
            same_path[lane][earlier] = same_path[lane][earlier] & ~close[between];
          carried[lane] = carried[lane] & ~close[earlier];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      position[lane] = carried[lane] ? open_length : 5'd0;
      for (int earlier = 0; earlier < 4; earlier++)
        position[lane] = position[lane] + {4'b0, same_path[lane][earlier]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      outcomes[lane] = carried[lane] ? open_outcomes : 16'd0;
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (same_path[lane][earlier])
          outcomes[lane] = outcomes[lane] | (16'(lane_taken[earlier]) << position[earlier][3:0]);
      end
      if (lane < 4)
        outcomes[lane] = outcomes[lane] | (16'(lane_taken[lane & 3]) << position[lane][3:0]);
    end
  end

  // The path start is the open start when carried, else the first lane of the path.
  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      if (lane < 4)
        start[lane] = lane_pc[lane & 3];
      else
        start[lane] = '0;
      for (int earlier = 3; earlier >= 0; earlier--) begin
        if (same_path[lane][earlier])
          start[lane] = lane_pc[earlier];
      end
      if (carried[lane])
        start[lane] = open_start;
    end
  end

  // T1 registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      path_valid <= '0;
    else
      path_valid <= close;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      path_start[lane]    <= start[lane];
      path_outcomes[lane] <= outcomes[lane];
      path_length[lane]   <= position[lane] + 5'd1;
    end
  end

  // open path; it is dropped whenever the lanes are not taken
  always_ff @(posedge clk) begin
    if (!rst_n || !accept) begin
      open_length   <= '0;
      open_outcomes <= '0;
    end else begin
      open_length   <= position[4];
      open_outcomes <= outcomes[4];
    end
  end

  always_ff @(posedge clk) begin
    open_start <= start[4];
  end

endmodule
