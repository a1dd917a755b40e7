// Ingress buffer at a partition's spine port. Records from the partition land
// in an input register and then in a six-entry buffer whose oldest entry sits
// in a dedicated head register, so the arbiters see the head and its one-hot
// bank request straight from flops. A grant pops the head in the same cycle and
// returns one credit to the partition.
module top_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic [79:0] ev_record,
  output logic        ev_credit,
  output logic [79:0] head_record,
  output logic [7:0]  head_request,
  input  logic        pop,
  output logic        occupied
);

  localparam int BUFFER_DEPTH = 5;

  logic        in_valid;
  logic        head_valid;
  logic [79:0] in_record;

  logic [79:0] buffer [BUFFER_DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  buffer_count;

  logic        head_free;
  logic        buffer_empty;
  logic        take_buffer;
  logic        take_input;
  logic        push_buffer;
  logic [79:0] buffer_head;
  logic [79:0] head_next;
  logic [2:0]  read_pointer_next;
  logic [2:0]  write_pointer_next;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ev_valid;
  end

  always_ff @(posedge clk) begin
    in_record <= ev_record;
  end

  // head refill
  assign head_free    = !head_valid || pop;
  assign buffer_empty = buffer_count == 3'd0;
  assign take_buffer  = head_free && !buffer_empty;
  assign take_input   = head_free && buffer_empty && in_valid;
  assign push_buffer  = in_valid && !take_input;
  assign head_next    = take_buffer ? buffer_head : in_record;

  // Pointers 5 to 7 are never reached but must still read something defined.
  // They read the last entry, since bit 2 alone then picks entry 4.
  assign buffer_head = read_pointer[2] ? buffer[BUFFER_DEPTH - 1] : buffer[read_pointer[1:0]];

  assign read_pointer_next  = (read_pointer == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
  assign write_pointer_next = (write_pointer == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      head_request <= '0;
    end else if (head_free) begin
      head_valid   <= take_buffer || take_input;
      head_request <= (take_buffer || take_input) ? 8'(1) << head_next[37:35] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free)
      head_record <= head_next;
  end

  // buffer behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      buffer_count  <= '0;
    end else begin
      if (take_buffer)
        read_pointer <= read_pointer_next;
      if (push_buffer)
        write_pointer <= write_pointer_next;
      if (push_buffer && !take_buffer)
        buffer_count <= buffer_count + 3'd1;
      else if (take_buffer && !push_buffer)
        buffer_count <= buffer_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_buffer)
      buffer[write_pointer] <= in_record;
  end

  // pointer range
  assert property (@(posedge clk) disable iff (!rst_n)
                   read_pointer < 3'(BUFFER_DEPTH) && write_pointer < 3'(BUFFER_DEPTH))
    else $error("ingress pointer past the buffer: read %0d, write %0d", read_pointer, write_pointer);

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_credit <= 1'b0;
    else
      ev_credit <= pop;
  end

  // The credit register counts as occupied so that the gate stays open for the
  // edge at which the partition samples the credit.
  assign occupied = in_valid || head_valid || !buffer_empty || ev_credit;

endmodule
