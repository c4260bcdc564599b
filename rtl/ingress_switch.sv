module ingress_switch #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [29:0] lane_head [4],
  input  logic [3:0]  lane_empty,
  output logic [3:0]  lane_pop,
  input  logic [3:0]  bank_pop,
  output logic [27:0] bank_head [4],
  output logic [3:0]  bank_empty,
  output logic        empty
);

  logic [3:0] request [4];
  logic [3:0] grant [4];
  logic [1:0] grant_lane [4];
  logic [3:0] bank_push;
  logic [3:0] bank_full;
  logic [27:0] bank_push_data [4];

  // a lane record is index 29:12, field 11:10, bank 9:8, row 7:0
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] priority_lane;
    logic [3:0] rotated;
    logic [1:0] rotated_pick;
    logic       any_request;

    for (genvar lane = 0; lane < 4; lane++) begin : g_request
      assign request[bank][lane] = !lane_empty[lane] && (lane_head[lane][9:8] == 2'(bank));
    end

    // round robin from the lane after the last one served
    assign rotated = (request[bank] >> priority_lane) | (request[bank] << (3'd4 - 3'(priority_lane)));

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

    assign any_request = |request[bank];
    assign grant_lane[bank] = rotated_pick + priority_lane;
    assign bank_push[bank] = any_request && !bank_full[bank];
    assign grant[bank] = bank_push[bank] ? (4'b0001 << grant_lane[bank]) : 4'b0000;
    assign bank_push_data[bank] = {lane_head[grant_lane[bank]][29:10], lane_head[grant_lane[bank]][7:0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        priority_lane <= 2'd0;
      end else if (bank_push[bank]) begin
        priority_lane <= grant_lane[bank] + 2'd1;
      end
    end

    sync_fifo #(
      .WIDTH (28),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .push      (bank_push[bank]),
      .push_data (bank_push_data[bank]),
      .pop       (bank_pop[bank]),
      .head      (bank_head[bank]),
      .empty     (bank_empty[bank]),
      .full      (bank_full[bank])
    );

    no_push_when_full: assert property (@(posedge clk) disable iff (reset) bank_push[bank] |-> !bank_full[bank]);
  end

  assign lane_pop = grant[0] | grant[1] | grant[2] | grant[3];
  assign empty = &bank_empty;

endmodule
