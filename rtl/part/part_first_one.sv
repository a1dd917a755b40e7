// One-hot of the lowest set request bit, with a log-depth prefix OR
module part_first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = request;

  // prefix OR of every lower bit
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= (1 << level)) begin : g_combine
        assign prefix[level + 1][position] = prefix[level][position] | prefix[level][position - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][position] = prefix[level][position];
      end
    end
  end

  assign first[0] = request[0];

  for (genvar position = 1; position < WIDTH; position++) begin : g_first
    assign first[position] = request[position] & ~prefix[LEVELS][position - 1];
  end

  assign any = prefix[LEVELS][WIDTH - 1];

endmodule
