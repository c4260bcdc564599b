module scatter_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  record_push,
  input  logic [35:0] record [4],
  output logic [3:0]  record_full,
  input  logic        credit_return,
  output logic        scatter_valid,
  output logic [35:0] scatter_data,
  output logic        empty
);

  localparam logic [3:0] SCATTER_CREDITS = 4'd8;

  logic [35:0] head [4];
  logic [3:0]  queue_empty;
  logic [3:0]  queue_pop;
  logic [3:0]  rotated;
  logic [1:0]  rotated_pick;
  logic [1:0]  pick;
  logic [1:0]  priority_queue;
  logic [3:0]  credit;
  logic        send;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    sync_fifo #(
      .WIDTH (36),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .push      (record_push[bank]),
      .push_data (record[bank]),
      .pop       (queue_pop[bank]),
      .head      (head[bank]),
      .empty     (queue_empty[bank]),
      .full      (record_full[bank])
    );

    assign queue_pop[bank] = send && (pick == 2'(bank));

    no_push_when_full: assert property (@(posedge clk) disable iff (reset) record_push[bank] |-> !record_full[bank]);
  end

  // round robin over the record queues
  assign rotated = (~queue_empty >> priority_queue) | (~queue_empty << (3'd4 - 3'(priority_queue)));

  always_comb begin
    if (rotated[0]) begin
      rotated_pick = 2'd0;
    end else if (rotated[1]) begin
      rotated_pick = 2'd1;
    end else if (rotated[2]) begin
      rotated_pick = 2'd2;
    end else if (rotated[3]) begin
      rotated_pick = 2'd3;
    end else begin
      rotated_pick = 2'd0;
    end
  end

  assign pick = rotated_pick + priority_queue;
  assign send = !(&queue_empty) && (credit != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_queue <= 2'd0;
      credit <= SCATTER_CREDITS;
      scatter_valid <= 1'b0;
    end else begin
      if (send) begin
        priority_queue <= pick + 2'd1;
      end
      credit <= credit + 4'(credit_return) - 4'(send);
      scatter_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      scatter_data <= head[pick];
    end
  end

  assign empty = &queue_empty;

  no_send_without_credit: assert property (@(posedge clk) disable iff (reset) send |-> credit != 4'd0);
  credit_bounded: assert property (@(posedge clk) disable iff (reset) credit <= SCATTER_CREDITS);

endmodule
