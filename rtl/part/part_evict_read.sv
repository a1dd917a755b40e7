// Eviction queue read side on clk_prof: flush handshake, credits and the ev_* port registers
module part_evict_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_credit,
  input  logic [4:0]  write_pointer_gray,
  input  logic        write_request,
  input  logic        write_acknowledge,
  input  logic [79:0] read_record,
  output logic [3:0]  read_address,
  output logic [4:0]  read_pointer_gray,
  output logic        read_flush,
  output logic        ev_valid,
  output logic [79:0] ev_record
);

  logic [4:0] write_pointer_sync;
  logic       write_request_sync;
  logic       write_acknowledge_sync;
  logic       read_wait;
  logic       read_run;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_step;
  logic [2:0] credits;
  logic       credit_port;
  logic       credit_open;
  logic       credit_return;
  logic       send;
  logic       enter_wait;

  // Write side levels, without reset for the same reason as on the write side
  hpp_sync2 #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_pointer_gray),
    .q     (write_pointer_sync)
  );

  hpp_sync2 #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_write_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({write_request, write_acknowledge}),
    .q     ({write_request_sync, write_acknowledge_sync})
  );

  // handshake states: run, flush, wait
  assign read_run = ~read_flush & ~read_wait;
  assign enter_wait = read_flush & write_acknowledge_sync & ~write_request_sync & (write_pointer_sync == 5'd0);

  // Our reset in the wait state starts a new flush only once w_ack has been
  // seen low, so that an old acknowledge is never taken as the answer to the
  // new flush. The wait state ends on w_ack alone. A request that arrives
  // meanwhile is taken from the run state, which keeps the read side from
  // waiting forever when the write side runs briefly while our clock is gated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (read_wait && write_acknowledge_sync) begin
        read_flush <= 1'b0;
      end else begin
        read_flush <= 1'b1;
        read_wait  <= 1'b0;
      end
    end else if (read_run & write_request_sync) begin
      read_flush <= 1'b1;
    end else if (enter_wait) begin
      read_flush <= 1'b0;
      read_wait  <= 1'b1;
    end else if (read_wait & ~write_acknowledge_sync) begin
      read_wait  <= 1'b0;
    end
  end

  // no read in the cycle that leaves the run state
  assign send = rst_n & read_run & ~write_request_sync & (read_pointer_gray != write_pointer_sync) & (credits != 3'd0);
  assign read_pointer_step = read_pointer + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || read_flush || (read_run & write_request_sync)) begin
      read_pointer      <= 5'd0;
      read_pointer_gray <= 5'd0;
    end else if (send) begin
      read_pointer      <= read_pointer_step;
      read_pointer_gray <= read_pointer_step ^ {1'b0, read_pointer_step[4:1]};
    end
  end

  assign read_address = read_pointer[3:0];

  // credits; a pulse sampled during reset is not returned
  always_ff @(posedge clk) begin
    credit_port <= ev_credit;
  end

  assign credit_return = credit_port & credit_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_open <= 1'b0;
      credits     <= 3'd6;
      ev_valid    <= 1'b0;
    end else begin
      credit_open <= 1'b1;
      credits     <= credits + {2'b0, credit_return} - {2'b0, send};
      ev_valid    <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      ev_record <= read_record;
  end

endmodule
