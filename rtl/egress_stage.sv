module egress_stage #(
  parameter int SKID_DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         issue,
  input  logic         drop,
  output logic         room,
  input  logic         record_valid,
  input  logic [1:0]   record_destination,
  input  logic [29:0]  record,
  input  logic [3:0]   credit_return,
  output logic [3:0]   lane_valid,
  output logic [119:0] lane_data,
  output logic         empty,
  output logic         credits_home
);

  localparam int RESERVE_WIDTH = $clog2(SKID_DEPTH + 1);
  localparam logic [RESERVE_WIDTH-1:0] RESERVE_LIMIT = RESERVE_WIDTH'(SKID_DEPTH);
  localparam logic [2:0] LANE_CREDITS = 3'd4;

  logic [RESERVE_WIDTH-1:0] reserved;
  logic [31:0] head;
  logic        skid_empty;
  logic        skid_full;
  logic [1:0]  head_destination;
  logic        send;
  logic [2:0]  credit [4];
  logic [3:0]  credit_available;
  logic [3:0]  home;

  // every point in the pipeline holds a place in the skid queue
  assign room = (reserved < RESERVE_LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_WIDTH'(issue) - RESERVE_WIDTH'(drop) - RESERVE_WIDTH'(send);
    end
  end

  sync_fifo #(
    .WIDTH (32),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .push      (record_valid),
    .push_data ({record_destination, record}),
    .pop       (send),
    .head      (head),
    .empty     (skid_empty),
    .full      (skid_full)
  );

  assign head_destination = head[31:30];
  assign send = !skid_empty && credit_available[head_destination];

  // lane credits and registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_send;

    assign lane_send = send && (head_destination == 2'(lane));
    assign credit_available[lane] = (credit[lane] != 3'd0);
    assign home[lane] = (credit[lane] == LANE_CREDITS);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[lane] <= LANE_CREDITS;
        lane_valid[lane] <= 1'b0;
      end else begin
        credit[lane] <= credit[lane] + 3'(credit_return[lane]) - 3'(lane_send);
        lane_valid[lane] <= lane_send;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_send) begin
        lane_data[30*lane+29:30*lane] <= head[29:0];
      end
    end

    no_send_without_credit: assert property (@(posedge clk) disable iff (reset) lane_send |-> credit[lane] != 3'd0);
    credit_bounded: assert property (@(posedge clk) disable iff (reset) credit[lane] <= LANE_CREDITS);
  end

  assign empty = (reserved == '0);
  assign credits_home = &home;

  no_push_when_full: assert property (@(posedge clk) disable iff (reset) record_valid |-> !skid_full);

endmodule
