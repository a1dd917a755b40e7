// Owed-halvings count of every set of one bank, saturating at 12
module top_bank_owed (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sweep_tick,
  input  logic       access_valid,
  input  logic [6:0] access_set,
  output logic [3:0] access_owed,
  input  logic [6:0] walker_set,
  output logic       walker_owed,
  output logic       pending
);

  localparam logic [3:0] OWED_MAX = 4'd12;

  logic [3:0]   owed [128];
  logic [127:0] owed_nonzero;

  // An access settles its set, so its count restarts at 0, or at 1 when a
  // tick arrives in the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (!rst_n)
        owed[s] <= OWED_MAX;
      else if (access_valid && access_set == 7'(s))
        owed[s] <= {3'd0, sweep_tick};
      else if (sweep_tick && owed[s] != OWED_MAX)
        owed[s] <= owed[s] + 4'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      owed_nonzero[s] = owed[s] != 4'd0;
    end
  end

  assign access_owed = owed[access_set];
  assign walker_owed = owed_nonzero[walker_set];
  assign pending     = owed_nonzero != 128'd0;

endmodule
