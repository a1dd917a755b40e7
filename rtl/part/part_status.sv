// Drop strobe, drop counter with its snapshot handshake, and the drained flag (clk_trc)
module part_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  drop_amount,
  input  logic        enable,
  input  logic        pipeline_enabled,
  input  logic        cache_empty,
  input  logic        write_valid,
  input  logic        st_drops_ack,
  output logic        rt_drop,
  output logic        st_drained,
  output logic [15:0] st_drops,
  output logic        st_drops_req
);

  logic [15:0] drop_count;
  logic [16:0] drop_sum;
  logic        acknowledge_sync;

  hpp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (st_drops_ack),
    .q     (acknowledge_sync)
  );

  // saturating drop counter
  assign drop_sum = {1'b0, drop_count} + {14'b0, drop_amount};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      rt_drop    <= 1'b0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      rt_drop    <= drop_amount != 3'd0;
    end
  end

  // The top takes a low st_drained as the sign that we have seen our enable,
  // so it is low only for an enable or a lane of ours, never for a reset or a
  // queue flush. It has no reset, and the enable synchronizer has none
  // either: in our reset both still follow the enable, and the pipeline and
  // cache hold nothing. The queue's state is read by the top from the pointers.
  always_ff @(posedge clk) begin
    st_drained <= ~enable & ~pipeline_enabled & cache_empty & ~write_valid;
  end

  // snapshot handshake; st_drops holds while the request is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_drops     <= '0;
      st_drops_req <= 1'b0;
    end else if (!st_drops_req && !acknowledge_sync) begin
      st_drops     <= drop_count;
      st_drops_req <= 1'b1;
    end else if (st_drops_req && acknowledge_sync) begin
      st_drops_req <= 1'b0;
    end
  end

endmodule
