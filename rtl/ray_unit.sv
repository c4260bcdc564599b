module ray_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic [36:0] pixel,
  input  logic        pixel_empty,
  output logic        pixel_pop,
  input  logic [15:0] matrix [54],
  input  logic [23:0] translation_table [18],
  output logic        ready,
  input  logic        take,
  output logic [23:0] ray [3],
  output logic [23:0] translation [3],
  output logic [17:0] base,
  output logic [5:0]  start_bin,
  output logic        busy
);

  logic       active;
  logic       done;
  logic       issuing;
  logic [1:0] term_component;
  logic [1:0] term_column;
  logic [5:0] coefficient_index;
  logic [2:0] pixel_camera;
  logic [5:0] column;
  logic [3:0] row;
  logic [2:0] camera;

  logic        select_valid;
  logic [15:0] select_coefficient;
  logic [6:0]  select_operand;
  logic [1:0]  select_component;
  logic        select_first;
  logic        select_last;

  logic        product_valid;
  logic [22:0] product;
  logic [1:0]  product_component;
  logic        product_first;
  logic        product_last;

  logic [23:0] accumulator [3];
  logic [23:0] product_extended;

  assign pixel_pop = !active && !pixel_empty;
  assign camera = pixel[2:0];
  assign ready = done;
  assign busy = active;

  // sequence of the nine terms m(i,j) x {u, v, 1}
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (pixel_pop) begin
        active <= 1'b1;
        issuing <= 1'b1;
      end else if (take) begin
        active <= 1'b0;
        done <= 1'b0;
      end
      if (issuing && (term_component == 2'd2) && (term_column == 2'd2)) begin
        issuing <= 1'b0;
      end
      if (product_valid && product_last) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_pop) begin
      term_component <= 2'd0;
      term_column <= 2'd0;
      coefficient_index <= 6'({camera, 3'b000}) + 6'(camera);
      pixel_camera <= camera;
      column <= pixel[12:7];
      row <= pixel[6:3];
      base <= pixel[36:19];
      start_bin <= pixel[18:13];
    end else if (issuing) begin
      coefficient_index <= coefficient_index + 6'd1;
      if (term_column == 2'd2) begin
        term_column <= 2'd0;
        term_component <= term_component + 2'd1;
      end else begin
        term_column <= term_column + 2'd1;
      end
    end
  end

  // coefficient select
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    select_coefficient <= (coefficient_index < 6'd54) ? matrix[coefficient_index] : 16'd0;
    select_component <= term_component;
    select_first <= (term_column == 2'd0);
    select_last <= (term_component == 2'd2) && (term_column == 2'd2);
    case (term_column)
      2'd0: select_operand <= {1'b0, column};
      2'd1: select_operand <= {3'b000, row};
      default: select_operand <= 7'd1;
    endcase
  end

  // shared multiplier
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= $signed(select_coefficient) * $signed(select_operand);
    product_component <= select_component;
    product_first <= select_first;
    product_last <= select_last;
  end

  // accumulate
  assign product_extended = {product[22], product};

  for (genvar component = 0; component < 3; component++) begin : g_accumulator
    always_ff @(posedge clk) begin
      if (product_valid && (product_component == 2'(component))) begin
        if (product_first) begin
          accumulator[component] <= product_extended;
        end else begin
          accumulator[component] <= accumulator[component] + product_extended;
        end
      end
    end
    assign ray[component] = accumulator[component];
  end

  // translation of the camera, zero for cameras 6 and 7
  for (genvar component = 0; component < 3; component++) begin : g_translation
    always_comb begin
      translation[component] = 24'd0;
      for (int index = 0; index < 6; index++) begin
        if (pixel_camera == 3'(index)) begin
          translation[component] = translation_table[3*index+component];
        end
      end
    end
  end

endmodule
