module register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        test_mode,

  // request from the bus side, held stable while it is raised
  input  logic        request,
  input  logic        ahb_reset,
  input  logic [7:0]  request_index,
  input  logic        request_write,
  input  logic [23:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,

  // frame state
  input  logic        hold,
  input  logic        frame_busy,
  input  logic        frame_parity,
  input  logic [2:0]  phase,
  input  logic        table_released,
  input  logic [15:0] ignored_starts,
  input  logic [15:0] frame_count,
  input  logic [23:0] pass1_cycles,
  input  logic [23:0] pass2_cycles,
  output logic        ignored_starts_clear,

  // staging parameters, read by the broadcast in the load phase
  output logic [2:0]  camera_count,
  input  logic [7:0]  broadcast_index,
  output logic [31:0] broadcast_value
);

  localparam logic [7:0] CAMERA_COUNT = 8'h04;
  localparam logic [7:0] CELL_SHIFT = 8'h05;
  localparam logic [7:0] X_MIN = 8'h06;
  localparam logic [7:0] FRAME_STATUS = 8'h0a;
  localparam logic [7:0] IGNORED_STARTS = 8'h0b;
  localparam logic [7:0] FRAME_COUNT = 8'h0c;
  localparam logic [7:0] PASS1_CYCLES = 8'h0d;
  localparam logic [7:0] PASS2_CYCLES = 8'h0e;
  localparam logic [7:0] CAMERA_BASE = 8'h40;
  localparam logic [7:0] DEPTH_BASE = 8'hc0;

  logic                  request_seen;
  logic                  ahb_in_reset;
  logic                  access;
  logic                  count_error;
  logic                  write_access;
  logic                  test_enable;
  logic [23:0]           write_data;
  logic [3:0]            cell_shift;
  logic [3:0][23:0]      bounds;
  logic [5:0][8:0][15:0] matrix;
  logic [5:0][2:0][23:0] translation;
  logic [47:0][15:0]     depth;
  logic [7:0]            read_index;
  logic [31:0]           value;

  // handshake, core side
  bit_synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_request_synchronizer (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_seen)
  );

  bit_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_ahb_reset_synchronizer (
    .clk(clk),
    .reset(reset),
    .d(ahb_reset),
    .q(ahb_in_reset)
  );

  // accesses wait while the load phase reads the staging registers
  assign access = request_seen && !ahb_in_reset && !acknowledge && !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign count_error = request_write && (request_index == CAMERA_COUNT) && (request_data == 24'd0 || request_data > 24'd6);
  assign write_access = access && request_write && !count_error;
  assign ignored_starts_clear = write_access && (request_index == IGNORED_STARTS);

  always_ff @(posedge clk) begin
    if (access) begin
      error <= count_error;
      if (request_write) begin
        read_data <= '0;
      end else if (request_index[7:6] == 2'b11) begin
        read_data <= {16'd0, request_index[0] ? value[31:16] : value[15:0]};
      end else begin
        read_data <= value;
      end
    end
  end

  // One clock gate per register, all fed from one write bus. The gates
  // stand open in reset, when the bus carries zero, so the registers need
  // no enable or reset logic of their own.
  assign test_enable = test_mode || scan_enable;
  assign write_data = reset ? 24'd0 : request_data;

  staging_register #(
    .WIDTH(3)
  ) u_camera_count (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write(write_access && request_index == CAMERA_COUNT),
    .data(reset ? 3'd6 : request_data[2:0]),
    .value(camera_count)
  );

  staging_register #(
    .WIDTH(4)
  ) u_cell_shift (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write(write_access && request_index == CELL_SHIFT),
    .data(reset ? 4'd7 : request_data[3:0]),
    .value(cell_shift)
  );

  for (genvar bound = 0; bound < 4; bound++) begin : g_bound
    staging_register #(
      .WIDTH(24)
    ) u_bound (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write(write_access && request_index == X_MIN + 8'(bound)),
      .data(write_data),
      .value(bounds[bound])
    );
  end

  // camera k at words 0x40 + 16k, nine matrix elements then three translations
  for (genvar camera = 0; camera < 6; camera++) begin : g_camera
    for (genvar element = 0; element < 9; element++) begin : g_matrix
      staging_register #(
        .WIDTH(16)
      ) u_matrix (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .write(write_access && request_index == CAMERA_BASE + 8'(16 * camera + element)),
        .data(write_data[15:0]),
        .value(matrix[camera][element])
      );
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_translation
      staging_register #(
        .WIDTH(24)
      ) u_translation (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .write(write_access && request_index == CAMERA_BASE + 8'(16 * camera + 9 + axis)),
        .data(write_data),
        .value(translation[camera][axis])
      );
    end
  end

  for (genvar bin = 0; bin < 48; bin++) begin : g_depth
    staging_register #(
      .WIDTH(16)
    ) u_depth (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write(write_access && request_index == DEPTH_BASE + 8'(bin)),
      .data(write_data[15:0]),
      .value(depth[bin])
    );
  end

  // Read multiplexer, shared with the broadcast, which has it to itself
  // in the load phase. Depth words are read in pairs, as the broadcast
  // sends them, and a bus read takes its half.
  assign read_index = hold ? broadcast_index : request_index;

  always_comb begin
    value = '0;
    case (read_index)
      CAMERA_COUNT: value[2:0] = camera_count;
      CELL_SHIFT: value[3:0] = cell_shift;
      FRAME_STATUS: value[8:0] = {table_released, 1'b0, phase, 2'b00, frame_parity, frame_busy};
      IGNORED_STARTS: value[15:0] = ignored_starts;
      FRAME_COUNT: value[15:0] = frame_count;
      PASS1_CYCLES: value[23:0] = pass1_cycles;
      PASS2_CYCLES: value[23:0] = pass2_cycles;
      default: ;
    endcase
    for (int bound = 0; bound < 4; bound++) begin
      if (read_index == X_MIN + 8'(bound)) begin
        value[23:0] = bounds[bound];
      end
    end
    for (int camera = 0; camera < 6; camera++) begin
      for (int element = 0; element < 9; element++) begin
        if (read_index == CAMERA_BASE + 8'(16 * camera + element)) begin
          value[15:0] = matrix[camera][element];
        end
      end
      for (int axis = 0; axis < 3; axis++) begin
        if (read_index == CAMERA_BASE + 8'(16 * camera + 9 + axis)) begin
          value[23:0] = translation[camera][axis];
        end
      end
    end
    for (int bin = 0; bin < 48; bin++) begin
      if (read_index == DEPTH_BASE + 8'(bin)) begin
        value = {depth[bin | 1], depth[bin & ~1]};
      end
    end
  end

  assign broadcast_value = value;

endmodule
