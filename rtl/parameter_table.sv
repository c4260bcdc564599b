module parameter_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [31:0] data,
  output logic [15:0] matrix [54],
  output logic [23:0] translation [18],
  output logic [15:0] depth [48],
  output logic [23:0] x_min,
  output logic [23:0] y_min,
  output logic [23:0] z_min,
  output logic [23:0] z_max,
  output logic [3:0]  cell_shift,
  output logic [1:0]  phase,
  output logic        phase_written
);

  localparam logic [6:0] TRANSLATION_BASE = 7'd54;
  localparam logic [6:0] DEPTH_BASE = 7'd72;
  localparam logic [6:0] X_MIN_ADDRESS = 7'd96;
  localparam logic [6:0] Y_MIN_ADDRESS = 7'd97;
  localparam logic [6:0] Z_MIN_ADDRESS = 7'd98;
  localparam logic [6:0] Z_MAX_ADDRESS = 7'd99;
  localparam logic [6:0] CELL_SHIFT_ADDRESS = 7'd100;
  localparam logic [6:0] PHASE_ADDRESS = 7'd127;

  assign phase_written = write && (address == PHASE_ADDRESS);

  // camera matrices
  for (genvar index = 0; index < 54; index++) begin : g_matrix
    always_ff @(posedge clk) begin
      if (write && (address == 7'(index))) begin
        matrix[index] <= data[15:0];
      end
    end
  end

  // camera translations
  for (genvar index = 0; index < 18; index++) begin : g_translation
    always_ff @(posedge clk) begin
      if (write && (address == TRANSLATION_BASE + 7'(index))) begin
        translation[index] <= data[23:0];
      end
    end
  end

  // depth table, two entries a word
  for (genvar index = 0; index < 24; index++) begin : g_depth
    always_ff @(posedge clk) begin
      if (write && (address == DEPTH_BASE + 7'(index))) begin
        depth[2*index] <= data[15:0];
        depth[2*index+1] <= data[31:16];
      end
    end
  end

  // grid bounds
  always_ff @(posedge clk) begin
    if (write && (address == X_MIN_ADDRESS)) begin
      x_min <= data[23:0];
    end
    if (write && (address == Y_MIN_ADDRESS)) begin
      y_min <= data[23:0];
    end
    if (write && (address == Z_MIN_ADDRESS)) begin
      z_min <= data[23:0];
    end
    if (write && (address == Z_MAX_ADDRESS)) begin
      z_max <= data[23:0];
    end
    if (write && (address == CELL_SHIFT_ADDRESS)) begin
      cell_shift <= data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
    end else if (phase_written) begin
      phase <= data[1:0];
    end
  end

endmodule
