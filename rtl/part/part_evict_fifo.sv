// Eviction queue write side on clk_trc. The sixteen 80-bit slots are flops
// written here and read from clk_prof through Gray pointers. A reset of either
// side empties the queue through a request and acknowledge handshake in which
// each side clears only its own pointer and holds every level until the other
// side has seen it, so no pulse is lost at any clock ratio.
module part_evict_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [79:0] write_record,
  input  logic [4:0]  read_pointer_gray,
  input  logic        read_flush,
  input  logic [3:0]  read_address,
  output logic [79:0] read_record,
  output logic [4:0]  write_pointer_gray,
  output logic        write_request,
  output logic        write_acknowledge,
  output logic        flush,
  output logic        write_run,
  output logic        slot_available
);

  logic [15:0][79:0] slots;
  logic [4:0]        write_pointer;
  logic [4:0]        write_pointer_step;
  logic [4:0]        step_gray;
  logic [4:0]        read_pointer_sync;
  logic              read_flush_sync;
  logic              write_now;
  logic              enter_acknowledge;
  logic              leave_acknowledge;

  // Read side levels. These synchronizers take no reset: a copy of
  // read_flush reset to zero in the acknowledge state would look like the end
  // of the read side's flush and release the write side too early.
  hpp_sync2 #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_pointer_gray),
    .q     (read_pointer_sync)
  );

  hpp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_read_flush_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_flush),
    .q     (read_flush_sync)
  );

  // handshake states: run, request, acknowledge
  assign write_run = ~write_request & ~write_acknowledge;
  assign enter_acknowledge = ~write_acknowledge & read_flush_sync;
  assign leave_acknowledge = write_acknowledge & ~read_flush_sync & (read_pointer_sync == 5'd0);

  // Our own reset forces the request state, but the acknowledge state is kept
  // until the reset is released, so that one round of the handshake is never
  // restarted while the read side can still take our old acknowledge. An
  // unknown state after power-up resolves to the request state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (write_acknowledge) begin
        write_request <= 1'b0;
      end else begin
        write_request     <= 1'b1;
        write_acknowledge <= 1'b0;
      end
      flush <= 1'b1;
    end else if (enter_acknowledge) begin
      write_request     <= 1'b0;
      write_acknowledge <= 1'b1;
      flush             <= 1'b1;
    end else if (leave_acknowledge) begin
      write_acknowledge <= 1'b0;
      flush             <= 1'b0;
    end
  end

  // The pointer is cleared in the acknowledge state, never in reset or in the
  // request state, because the read side can still be running and would see
  // a multi-bit jump of the Gray code.
  assign write_now = rst_n & write_run & write_valid;
  assign write_pointer_step = write_pointer + 5'd1;
  assign step_gray = write_pointer_step ^ {1'b0, write_pointer_step[4:1]};

  always_ff @(posedge clk) begin
    if (write_acknowledge || (rst_n && enter_acknowledge)) begin
      write_pointer      <= 5'd0;
      write_pointer_gray <= 5'd0;
    end else if (write_now) begin
      write_pointer      <= write_pointer_step;
      write_pointer_gray <= step_gray;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now)
      slots[write_pointer[3:0]] <= write_record;
  end

  assign read_record = slots[read_address];

  // slot test, counting the write still in flight
  logic [4:0] full_pattern;
  logic       full;
  logic       full_after_write;

  assign full_pattern = {~read_pointer_sync[4:3], read_pointer_sync[2:0]};
  assign full = write_pointer_gray == full_pattern;
  assign full_after_write = step_gray == full_pattern;
  assign slot_available = write_run & ~full & ~(write_valid & full_after_write);

endmodule
