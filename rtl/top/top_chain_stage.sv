// One column's stage of the top-k candidate chain
module top_chain_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upstream_valid,
  input  logic [29:0] upstream_key,
  input  logic [41:0] upstream_start,
  input  logic [11:0] upstream_count,
  input  logic        even_valid,
  input  logic [29:0] even_key,
  input  logic [41:0] even_start,
  input  logic [11:0] even_count,
  input  logic        odd_valid,
  input  logic [29:0] odd_key,
  input  logic [41:0] odd_start,
  input  logic [11:0] odd_count,
  output logic        stage_valid,
  output logic [29:0] stage_key,
  output logic [41:0] stage_start,
  output logic [11:0] stage_count
);

  // Largest count wins. Ties go to the upstream stage, then the even bank.
  logic upstream_over_even;
  logic upstream_over_odd;
  logic even_over_odd;
  logic pick_upstream;
  logic pick_even;
  logic pick_odd;

  assign upstream_over_even = !even_valid || upstream_count >= even_count;
  assign upstream_over_odd  = !odd_valid || upstream_count >= odd_count;
  assign even_over_odd      = !odd_valid || even_count >= odd_count;

  assign pick_upstream = upstream_valid && upstream_over_even && upstream_over_odd;
  assign pick_even     = even_valid && !pick_upstream && even_over_odd;
  assign pick_odd      = odd_valid && !pick_upstream && !pick_even;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= upstream_valid || even_valid || odd_valid;
  end

  always_ff @(posedge clk) begin
    if (pick_upstream) begin
      stage_key   <= upstream_key;
      stage_start <= upstream_start;
      stage_count <= upstream_count;
    end else if (pick_even) begin
      stage_key   <= even_key;
      stage_start <= even_start;
      stage_count <= even_count;
    end else if (pick_odd) begin
      stage_key   <= odd_key;
      stage_start <= odd_start;
      stage_count <= odd_count;
    end
  end

endmodule
