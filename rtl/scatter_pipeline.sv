module scatter_pipeline (
  input  logic        clk,
  input  logic        reset,

  // partition side
  input  logic        partition_valid,
  input  logic [35:0] partition_data,
  output logic        partition_credit,

  // port side
  output logic        scatter_valid,
  output logic [35:0] scatter_data,
  input  logic        scatter_ready,

  output logic        empty
);

  logic        pin_valid;
  logic [35:0] pin_data;
  logic        buffer_empty;
  logic        buffer_full;
  logic [35:0] buffer_head;
  logic        load;

  // pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= partition_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= partition_data;
  end

  // eight-entry buffer, one entry per credit held by the partition
  sync_fifo #(
    .WIDTH(36),
    .DEPTH(8)
  ) u_buffer (
    .clk(clk),
    .reset(reset),
    .push(pin_valid),
    .push_data(pin_data),
    .pop(load),
    .head(buffer_head),
    .empty(buffer_empty),
    .full(buffer_full)
  );

  // output stage
  assign load = !buffer_empty && (!scatter_valid || scatter_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      scatter_valid <= 1'b0;
      partition_credit <= 1'b0;
    end else begin
      scatter_valid <= load || (scatter_valid && !scatter_ready);
      partition_credit <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      scatter_data <= buffer_head;
    end
  end

  assign empty = !pin_valid && buffer_empty && !scatter_valid;

  no_push_when_full: assert property (@(posedge clk) disable iff (reset) pin_valid |-> !buffer_full);
  record_held: assert property (@(posedge clk) disable iff (reset) scatter_valid && !scatter_ready |=> scatter_valid && $stable(scatter_data));

endmodule
