module point_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic        ray_ready,
  output logic        ray_take,
  input  logic [23:0] ray_in [3],
  input  logic [23:0] translation_in [3],
  input  logic [17:0] base_in,
  input  logic [5:0]  start_bin_in,
  input  logic [15:0] depth_table [48],
  input  logic        room,
  output logic        issue,
  output logic        busy,
  output logic        point_valid,
  output logic [15:0] point_depth,
  output logic [23:0] point_ray [3],
  output logic [23:0] point_translation [3],
  output logic [17:0] point_index
);

  localparam logic [5:0] LAST_BIN = 6'd47;

  logic        pixel_valid;
  logic [23:0] ray [3];
  logic [23:0] translation [3];
  logic [17:0] base;
  logic [5:0]  bin;
  logic [5:0]  issued;
  logic        last;

  assign issue = pixel_valid && room;
  assign last = (issued == LAST_BIN);
  assign ray_take = ray_ready && (!pixel_valid || (issue && last));
  assign busy = pixel_valid;

  // current pixel
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end else if (ray_take) begin
      pixel_valid <= 1'b1;
    end else if (issue && last) begin
      pixel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ray_take) begin
      ray <= ray_in;
      translation <= translation_in;
      base <= base_in;
      bin <= start_bin_in;
      issued <= 6'd0;
    end else if (issue) begin
      bin <= (bin == LAST_BIN) ? 6'd0 : bin + 6'd1;
      issued <= issued + 6'd1;
    end
  end

  // issue with the depth of the bin
  always_ff @(posedge clk) begin
    if (reset) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    point_depth <= (bin <= LAST_BIN) ? depth_table[bin] : 16'd0;
    point_ray <= ray;
    point_translation <= translation;
    point_index <= base + 18'(bin);
  end

endmodule
