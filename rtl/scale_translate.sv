module scale_translate (
  input  logic        clk,
  input  logic        reset,
  input  logic        point_valid,
  input  logic [15:0] point_depth,
  input  logic [23:0] point_ray [3],
  input  logic [23:0] point_translation [3],
  input  logic [17:0] point_index,
  output logic        busy,
  output logic        sum_valid,
  output logic [27:0] sum [3],
  output logic [17:0] sum_index
);

  logic        partial_valid;
  logic [27:0] partial [3][4];
  logic [23:0] partial_translation [3];
  logic [17:0] partial_index;

  assign busy = partial_valid || sum_valid;

  // depth nibble products
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= point_valid;
    end
  end

  for (genvar component = 0; component < 3; component++) begin : g_partial
    for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
      always_ff @(posedge clk) begin
        partial[component][nibble] <= $signed(point_ray[component]) * $signed({1'b0, point_depth[4*nibble+3:4*nibble]});
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_translation <= point_translation;
    partial_index <= point_index;
  end

  // sum of the products and the translation, scaled by 2^-14
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  for (genvar component = 0; component < 3; component++) begin : g_sum
    logic [27:0] scaled;
    logic [13:0] unused_fraction;

    assign {scaled, unused_fraction} = {{14{partial[component][0][27]}}, partial[component][0]}
                 + {{10{partial[component][1][27]}}, partial[component][1], 4'b0}
                 + {{6{partial[component][2][27]}}, partial[component][2], 8'b0}
                 + {{2{partial[component][3][27]}}, partial[component][3], 12'b0}
                 + {{4{partial_translation[component][23]}}, partial_translation[component], 14'b0};

    always_ff @(posedge clk) begin
      sum[component] <= scaled;
    end
  end

  always_ff @(posedge clk) begin
    sum_index <= partial_index;
  end

endmodule
