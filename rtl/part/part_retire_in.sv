// Retire port registers (T0) and the static hash seed
module part_retire_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             write_run,
  input  logic [3:0]       rt_valid,
  input  logic [167:0]     rt_pc,
  input  logic [3:0]       rt_taken,
  input  logic [3:0]       rt_backward,
  input  logic [31:0]      cfg_hash_seed,
  output logic [3:0]       lane_valid,
  output logic [3:0][41:0] lane_pc,
  output logic [3:0]       lane_taken,
  output logic [3:0]       lane_backward,
  output logic             accept,
  output logic             enable_stage,
  output logic [31:0]      seed
);

  logic [3:0] port_valid;

  // port registers
  always_ff @(posedge clk) begin
    port_valid    <= rt_valid;
    lane_pc       <= rt_pc;
    lane_taken    <= rt_taken;
    lane_backward <= rt_backward;
    seed          <= cfg_hash_seed;
  end

  // The lanes are masked after the port flops, which keeps the input paths free of logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept       <= 1'b0;
      enable_stage <= 1'b0;
    end else begin
      accept       <= enable & write_run;
      enable_stage <= enable;
    end
  end

  assign lane_valid = port_valid & {4{accept}};

endmodule
