// Path signature to cache key (T2, T3), one lane
module part_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic        path_valid,
  input  logic [41:0] path_start,
  input  logic [15:0] path_outcomes,
  input  logic [4:0]  path_length,
  output logic        key_valid,
  output logic [29:0] key,
  output logic [41:0] key_start
);

  logic [63:0] signature;
  // Bits 31:30 and 56:55 of the mix never reach the key.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] mixed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0] mixed_low;
  logic [29:0] mixed_high;
  logic        mixed_valid;
  logic [41:0] mixed_start;
  logic [29:0] folded;

  // T2 mix
  assign signature = {path_start, path_outcomes, 1'b0, path_length} ^ {seed, seed};
  assign mixed = signature ^ {signature[46:0], signature[63:47]} ^ {signature[22:0], signature[63:23]};

  // Only the 60 bits that reach the key are kept (the high word rotated left by 7, bits 29 to 0).
  always_ff @(posedge clk) begin
    mixed_low   <= mixed[29:0];
    mixed_high  <= {mixed[54:32], mixed[63:57]};
    mixed_start <= path_start;
  end

  // T3 fold
  assign folded = mixed_low ^ mixed_high;

  always_ff @(posedge clk) begin
    key       <= {folded[9:0], folded[29:10]};
    key_start <= mixed_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mixed_valid <= 1'b0;
      key_valid   <= 1'b0;
    end else begin
      mixed_valid <= path_valid;
      key_valid   <= mixed_valid;
    end
  end

endmodule
