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
  logic        pop;
  logic        advance;
  logic        skid_valid;
  logic [35:0] skid_data;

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
    .pop(pop),
    .head(buffer_head),
    .empty(buffer_empty),
    .full(buffer_full)
  );

  // two-entry output stage: the pop reads registers only, so the ready cone
  // ends beside the pins (specification, Port boundary (release 1.6))
  assign pop = !buffer_empty && !skid_valid;
  assign advance = !scatter_valid || scatter_ready;

  // output and skid registers
  always_ff @(posedge clk) begin
    if (reset) begin
      scatter_valid <= 1'b0;
      skid_valid <= 1'b0;
      partition_credit <= 1'b0;
    end else begin
      if (advance) begin
        scatter_valid <= skid_valid || pop;
      end
      skid_valid <= !advance && (skid_valid || pop);
      partition_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (skid_valid || pop)) begin
      scatter_data <= skid_valid ? skid_data : buffer_head;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !advance) begin
      skid_data <= buffer_head;
    end
  end

  // the skid register is full only behind a full output register
  assign empty = !pin_valid && buffer_empty && !scatter_valid;

  no_push_when_full: assert property (@(posedge clk) disable iff (reset) pin_valid |-> !buffer_full);
  record_held: assert property (@(posedge clk) disable iff (reset) scatter_valid && !scatter_ready |=> scatter_valid && $stable(scatter_data));

  // two records at most, none lost, one a cycle while ready is high
  skid_behind_output: assert property (@(posedge clk) disable iff (reset) skid_valid |-> scatter_valid);
  skid_held: assert property (@(posedge clk) disable iff (reset) skid_valid && !scatter_ready |=> skid_valid && $stable(skid_data));
  skid_to_output: assert property (@(posedge clk) disable iff (reset) skid_valid && scatter_ready |=> scatter_valid && scatter_data == $past(skid_data));
  pop_to_output: assert property (@(posedge clk) disable iff (reset) pop && advance |=> scatter_valid && scatter_data == $past(buffer_head));
  pop_to_skid: assert property (@(posedge clk) disable iff (reset) pop && !advance |=> skid_valid && skid_data == $past(buffer_head));
  full_rate: assert property (@(posedge clk) disable iff (reset) scatter_valid && scatter_ready && (skid_valid || !buffer_empty) |=> scatter_valid);

endmodule
