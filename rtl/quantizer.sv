module quantizer (
  input  logic        clk,
  input  logic        reset,
  input  logic        sum_valid,
  input  logic [27:0] sum [3],
  input  logic [17:0] sum_index,
  input  logic [23:0] x_min,
  input  logic [23:0] y_min,
  input  logic [23:0] z_min,
  input  logic [23:0] z_max,
  input  logic [3:0]  cell_shift,
  input  logic        pass2,
  output logic        busy,
  output logic        drop,
  output logic        record_valid,
  output logic [1:0]  record_destination,
  output logic [29:0] record
);

  logic [23:0] ego [3];

  logic        offset_valid;
  logic [24:0] offset_x;
  logic [24:0] offset_y;
  logic        height_inside;
  logic [17:0] offset_point;

  logic [24:0] cell_x;
  logic [24:0] cell_y;
  logic        kept;

  logic        cell_valid;
  logic [13:0] cell_number;
  logic [17:0] cell_point;

  logic        word_valid;
  logic [20:0] word_low;
  logic [27:0] word_high;
  logic [1:0]  word_cell_low;
  logic [17:0] word_point;

  logic [15:0] unused_fraction;
  logic [11:0] word;
  logic [1:0]  field;

  assign busy = offset_valid || cell_valid || drop || word_valid || record_valid;

  // saturate to 24 bits
  for (genvar component = 0; component < 3; component++) begin : g_saturate
    always_comb begin
      if (sum[component][27:23] == 5'b00000 || sum[component][27:23] == 5'b11111) begin
        ego[component] = sum[component][23:0];
      end else if (sum[component][27]) begin
        ego[component] = 24'h800000;
      end else begin
        ego[component] = 24'h7fffff;
      end
    end
  end

  // offsets from the grid minimum and the height check
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_x <= {ego[0][23], ego[0]} - {x_min[23], x_min};
    offset_y <= {ego[1][23], ego[1]} - {y_min[23], y_min};
    height_inside <= ($signed(ego[2]) >= $signed(z_min)) && ($signed(ego[2]) < $signed(z_max));
    offset_point <= sum_index;
  end

  // cell coordinates and bounds
  assign cell_x = $signed(offset_x) >>> cell_shift;
  assign cell_y = $signed(offset_y) >>> cell_shift;
  assign kept = height_inside && (cell_x[24:7] == '0) && (cell_y[24:7] == '0) && !(cell_y[6] && cell_y[5]);

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      cell_valid <= offset_valid && kept;
      drop <= offset_valid && !kept;
    end
  end

  always_ff @(posedge clk) begin
    cell_number <= {cell_y[6:0], cell_x[6:0]};
    cell_point <= offset_point;
  end

  // word = (cell x 21846) >> 16, in two partial sums
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_low <= 21'(cell_number) * 21'd86;
    word_high <= 28'(cell_number) * 28'd21760;
    word_cell_low <= cell_number[1:0];
    word_point <= pass2 ? cell_point : 18'd0;
  end

  // field = cell - 3 x word, which is cell + word modulo 4
  assign {word, unused_fraction} = 28'(word_low) + word_high;
  assign field = word_cell_low + word[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_destination <= word[1:0];
    record <= {word_point, field, word[3:2], word[11:4]};
  end

endmodule
