// Top-k tracker of 16 entries, fed by the west end of the candidate chain. A
// candidate whose key is tracked updates that entry, else it takes the lowest
// free entry, else it replaces the registered lowest entry if its count is
// larger. The lowest entry and the minimum broadcast to the banks are taken
// from the state at the start of the previous cycle, because a 16-way argmin
// ahead of the replace decision does not fit one clk_prof cycle. A sweep tick
// halves every count first, and entries that reach zero are freed.
module top_topk (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sweep_tick,
  input  logic             candidate_valid,
  input  logic [29:0]      candidate_key,
  input  logic [41:0]      candidate_start,
  input  logic [11:0]      candidate_count,
  output logic [11:0]      minimum,
  output logic [15:0]      entry_valid,
  output logic [15:0][29:0] entry_key,
  output logic [15:0][41:0] entry_start,
  output logic [15:0][11:0] entry_count
);

  logic [15:0]       lowest;
  logic [15:0][11:0] halved_count;
  logic [15:0]       alive;
  logic [15:0]       key_match;
  logic [15:0]       first_free;
  logic [15:0]       entry_write;
  logic              any_match;
  logic              any_free;
  logic [11:0]       lowest_count;
  logic              replace_lowest;

  // argmin over the current state
  logic [15:0][11:0] ranked_count;
  logic [15:0]       lowest_next;
  logic [11:0]       minimum_next;

  // tick first
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      halved_count[e] = sweep_tick ? entry_count[e] >> 1 : entry_count[e];
      alive[e]        = entry_valid[e] && halved_count[e] != 12'd0;
      key_match[e]    = alive[e] && entry_key[e] == candidate_key;
    end
  end

  assign any_match = key_match != 16'd0;
  assign any_free  = alive != 16'hffff;

  always_comb begin
    first_free = '0;
    for (int e = 15; e >= 0; e--) begin
      if (!alive[e])
        first_free = 16'(1) << e;
    end
  end

  // replace decision
  always_comb begin
    lowest_count = '0;
    for (int e = 0; e < 16; e++) begin
      lowest_count = lowest_count | ({12{lowest[e]}} & halved_count[e]);
    end
  end

  assign replace_lowest = !any_match && !any_free && candidate_count > lowest_count;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_write[e] = candidate_valid && (key_match[e] || (!any_match && first_free[e]) || (replace_lowest && lowest[e]));
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= alive | entry_write;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (entry_write[e]) begin
        entry_key[e]   <= candidate_key;
        entry_start[e] <= candidate_start;
        entry_count[e] <= candidate_count;
      end else begin
        entry_count[e] <= halved_count[e];
      end
    end
  end

  // Lowest entry of the current state, free entries counting as zero, lowest
  // number on ties. Every pair is compared at once, so the path is one
  // comparator, a 16-input AND and the count select.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      ranked_count[e] = entry_valid[e] ? entry_count[e] : 12'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lowest_next[i] = 1'b1;
      for (int j = 0; j < 16; j++) begin
        if (j < i)
          lowest_next[i] = lowest_next[i] && ranked_count[i] < ranked_count[j];
        else if (j > i)
          lowest_next[i] = lowest_next[i] && ranked_count[i] <= ranked_count[j];
      end
    end
  end

  always_comb begin
    minimum_next = '0;
    for (int e = 0; e < 16; e++) begin
      minimum_next = minimum_next | ({12{lowest_next[e]}} & ranked_count[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest  <= 16'd1;
      minimum <= '0;
    end else begin
      lowest  <= lowest_next;
      minimum <= minimum_next;
    end
  end

endmodule
