module pixel_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [36:0] push_data,
  input  logic        pop,
  output logic [36:0] head,
  output logic        empty,
  output logic        credit
);

  logic full;

  sync_fifo #(
    .WIDTH (37),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .full      (full)
  );

  // one credit back for each entry that leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  no_push_when_full: assert property (@(posedge clk) disable iff (reset) push |-> !full);

endmodule
