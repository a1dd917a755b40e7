// Round-robin arbiter and 8:1 record mux in front of one bank
module top_xbar_arb (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      request,
  input  logic [7:0][79:0] head_record,
  output logic [7:0]      grant,
  output logic            update_valid,
  output logic [79:0]     update_record
);

  // Bits at and above the next partition in turn. After a grant to K the
  // search starts at K+1, and after a grant to 7 the mask is empty, so the
  // unmasked search takes over from 0.
  logic [7:0] priority_mask;
  logic [7:0] masked_request;
  logic [7:0] masked_grant;
  logic [7:0] plain_grant;
  logic [7:0] mask_next;

  assign masked_request = request & priority_mask;

  always_comb begin
    masked_grant = '0;
    for (int k = 7; k >= 0; k--) begin
      if (masked_request[k])
        masked_grant = 8'(1) << k;
    end
  end

  always_comb begin
    plain_grant = '0;
    for (int k = 7; k >= 0; k--) begin
      if (request[k])
        plain_grant = 8'(1) << k;
    end
  end

  assign grant = (masked_request != 8'd0) ? masked_grant : plain_grant;

  always_comb begin
    mask_next = '0;
    for (int k = 1; k < 8; k++) begin
      mask_next[k] = mask_next[k-1] || grant[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '1;
    else if (request != 8'd0)
      priority_mask <= mask_next;
  end

  // record mux
  assign update_valid = request != 8'd0;

  always_comb begin
    update_record = '0;
    for (int k = 0; k < 8; k++) begin
      update_record = update_record | ({80{grant[k]}} & head_record[k]);
    end
  end

endmodule
