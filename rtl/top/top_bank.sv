// One count bank: 128 sets of four ways in two two-port macros. An operation
// reads its set at the end of B0, settles the owed halvings, compares tags
// and adds or allocates in B1, and writes all four ways back from B2. The two
// older operations whose writes land at or after a younger read are forwarded
// from B2 and B3, so updates to one set can follow each other every cycle.
// Idle cycles go to a walker that settles sets with owed halvings.
module top_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic [79:0] update_record,
  input  logic        sweep_tick,
  input  logic [11:0] tracker_minimum,
  output logic        candidate_valid,
  output logic [6:0]  candidate_set,
  output logic [19:0] candidate_tag,
  output logic [41:0] candidate_start,
  output logic [11:0] candidate_count,
  output logic        busy,
  output logic        walker_pending,
  output logic [31:0] update_total
);

  localparam logic [11:0] COUNT_MAX = 12'd4095;

  // walker
  logic [6:0] walker_pointer;
  logic       walker_owed;
  logic       walker_go;

  // B0
  logic        b0_valid;
  logic        b0_update;
  logic [6:0]  b0_set;
  logic [19:0] b0_tag;
  logic [7:0]  b0_count;
  logic [41:0] b0_start;
  logic [3:0]  b0_owed;

  // B1
  logic        b1_valid;
  logic        b1_update;
  logic [6:0]  b1_set;
  logic [19:0] b1_tag;
  logic [7:0]  b1_count;
  logic [41:0] b1_start;
  logic [3:0]  b1_shift;
  logic [11:0] b1_keep_mask;
  logic        b1_forward_b2;
  logic        b1_forward_b3;

  // B2 and B3
  logic         b2_valid;
  logic         b2_update;
  logic [6:0]   b2_set;
  logic [19:0]  b2_tag;
  logic [41:0]  b2_start;
  logic [11:0]  b2_count;
  logic [127:0] b2_word;
  logic [127:0] b3_word;

  // SRAM read data, way w at bits 32w and up
  logic [127:0] read_word;

  // B1 datapath
  logic [127:0]     set_word;
  logic [3:0][19:0] way_tag;
  logic [3:0][11:0] way_count;
  logic [3:0][11:0] way_masked;
  logic [3:0][11:0] way_shifted;
  logic [3:0][12:0] way_sum;
  logic [3:0][11:0] way_added;
  logic [3:0]       way_live;
  logic [3:0]       way_hit;
  logic [3:0]       way_victim;
  logic             any_hit;
  logic             lower_01;
  logic             lower_02;
  logic             lower_03;
  logic             lower_12;
  logic             lower_13;
  logic             lower_23;
  logic [127:0]     settled_word;
  logic [11:0]      settled_count;

  // B0 input: an update, else a walker settle
  assign walker_go = !update_valid && walker_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid       <= 1'b0;
      b0_update      <= 1'b0;
      walker_pointer <= '0;
    end else begin
      b0_valid  <= update_valid || walker_go;
      b0_update <= update_valid;
      if (!update_valid)
        walker_pointer <= walker_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    b0_set   <= update_valid ? update_record[34:28] : walker_pointer;
    b0_tag   <= update_record[27:8];
    b0_count <= update_record[7:0];
    b0_start <= update_record[79:38];
  end

  top_bank_owed u_owed (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_tick   (sweep_tick),
    .access_valid (b0_valid),
    .access_set   (b0_set),
    .access_owed  (b0_owed),
    .walker_set   (walker_pointer),
    .walker_owed  (walker_owed),
    .pending      (walker_pending)
  );

  // read at the end of B0
  hpp_sram_2p128x64 u_sram_low (
    .clk           (clk),
    .read_enable   (b0_valid),
    .read_address  (b0_set),
    .read_data     (read_word[63:0]),
    .write_enable  (b2_valid),
    .write_address (b2_set),
    .write_data    (b2_word[63:0]),
    .write_mask    ({64{1'b1}})
  );

  hpp_sram_2p128x64 u_sram_high (
    .clk           (clk),
    .read_enable   (b0_valid),
    .read_address  (b0_set),
    .read_data     (read_word[127:64]),
    .write_enable  (b2_valid),
    .write_address (b2_set),
    .write_data    (b2_word[127:64]),
    .write_mask    ({64{1'b1}})
  );

  // B0 to B1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid      <= 1'b0;
      b1_update     <= 1'b0;
      b1_forward_b2 <= 1'b0;
      b1_forward_b3 <= 1'b0;
    end else begin
      b1_valid      <= b0_valid;
      b1_update     <= b0_valid && b0_update;
      b1_forward_b2 <= b0_valid && b1_valid && b1_set == b0_set;
      b1_forward_b3 <= b0_valid && b2_valid && b2_set == b0_set;
    end
  end

  // Counts are compared with their low owed bits masked, which orders them
  // exactly as the shifted counts and keeps the shifter off the victim path.
  always_ff @(posedge clk) begin
    b1_set       <= b0_set;
    b1_tag       <= b0_tag;
    b1_count     <= b0_count;
    b1_start     <= b0_start;
    b1_shift     <= b0_owed;
    b1_keep_mask <= 12'hfff << b0_owed;
  end

  // B1: forwarding select
  assign set_word = b1_forward_b2 ? b2_word : (b1_forward_b3 ? b3_word : read_word);

  // B1: per-way settle, compare and add
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_tag[w]     = set_word[32*w+12 +: 20];
      way_count[w]   = set_word[32*w +: 12];
      way_masked[w]  = way_count[w] & b1_keep_mask;
      way_shifted[w] = way_count[w] >> b1_shift;
      way_live[w]    = way_masked[w] != 12'd0;
      way_hit[w]     = way_live[w] && way_tag[w] == b1_tag;
      way_sum[w]     = {1'b0, way_shifted[w]} + {5'd0, b1_count};
      way_added[w]   = way_sum[w][12] ? COUNT_MAX : way_sum[w][11:0];
    end
  end

  assign any_hit = way_hit != 4'd0;

  // B1: lowest count, lowest way on ties
  assign lower_01 = way_masked[0] <= way_masked[1];
  assign lower_02 = way_masked[0] <= way_masked[2];
  assign lower_03 = way_masked[0] <= way_masked[3];
  assign lower_12 = way_masked[1] <= way_masked[2];
  assign lower_13 = way_masked[1] <= way_masked[3];
  assign lower_23 = way_masked[2] <= way_masked[3];

  assign way_victim[0] = lower_01 && lower_02 && lower_03;
  assign way_victim[1] = !lower_01 && lower_12 && lower_13;
  assign way_victim[2] = !lower_02 && !lower_12 && lower_23;
  assign way_victim[3] = !lower_03 && !lower_13 && !lower_23;

  // B1: write-back word and the updated count
  always_comb begin
    settled_count = any_hit ? 12'd0 : {4'd0, b1_count};
    for (int w = 0; w < 4; w++) begin
      if (b1_update && way_hit[w])
        settled_word[32*w +: 32] = {way_tag[w], way_added[w]};
      else if (b1_update && !any_hit && way_victim[w])
        settled_word[32*w +: 32] = {b1_tag, 4'd0, b1_count};
      else
        settled_word[32*w +: 32] = {way_tag[w], way_shifted[w]};
      if (way_hit[w])
        settled_count = settled_count | way_added[w];
    end
  end

  // B1 to B2, write at the end of B2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid  <= 1'b0;
      b2_update <= 1'b0;
    end else begin
      b2_valid  <= b1_valid;
      b2_update <= b1_update;
    end
  end

  always_ff @(posedge clk) begin
    b2_set   <= b1_set;
    b2_tag   <= b1_tag;
    b2_start <= b1_start;
    b2_count <= settled_count;
    b2_word  <= settled_word;
    b3_word  <= b2_word;
  end

  // top-k candidate
  assign candidate_valid = b2_update && b2_count >= tracker_minimum;
  assign candidate_set   = b2_set;
  assign candidate_tag   = b2_tag;
  assign candidate_start = b2_start;
  assign candidate_count = b2_count;

  // activity and statistics
  assign busy = b0_valid || b1_valid || b2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_total <= '0;
    else if (b2_update)
      update_total <= update_total + 32'd1;
  end

endmodule
