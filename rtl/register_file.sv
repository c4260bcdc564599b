module register_file (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  test_mode,

  // request from the bus side, held stable while it is raised
  input  logic                  request,
  input  logic                  ahb_reset,
  input  logic [7:0]            request_index,
  input  logic                  request_write,
  input  logic [23:0]           request_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  error,

  // frame state
  input  logic                  hold,
  input  logic                  frame_busy,
  input  logic                  frame_parity,
  input  logic [2:0]            phase,
  input  logic                  table_released,
  input  logic [15:0]           ignored_starts,
  input  logic [15:0]           frame_count,
  input  logic [23:0]           pass1_cycles,
  input  logic [23:0]           pass2_cycles,
  output logic                  ignored_starts_clear,

  // staging parameters
  output logic [2:0]            camera_count,
  output logic [3:0]            cell_shift,
  output logic [23:0]           x_min,
  output logic [23:0]           y_min,
  output logic [23:0]           z_min,
  output logic [23:0]           z_max,
  output logic [5:0][8:0][15:0] camera_matrix,
  output logic [5:0][2:0][23:0] camera_translation,
  output logic [47:0][15:0]     depth
);

  localparam logic [7:0] CAMERA_COUNT = 8'h04;
  localparam logic [7:0] CELL_SHIFT = 8'h05;
  localparam logic [7:0] X_MIN = 8'h06;
  localparam logic [7:0] Y_MIN = 8'h07;
  localparam logic [7:0] Z_MIN = 8'h08;
  localparam logic [7:0] Z_MAX = 8'h09;
  localparam logic [7:0] FRAME_STATUS = 8'h0a;
  localparam logic [7:0] IGNORED_STARTS = 8'h0b;
  localparam logic [7:0] FRAME_COUNT = 8'h0c;
  localparam logic [7:0] PASS1_CYCLES = 8'h0d;
  localparam logic [7:0] PASS2_CYCLES = 8'h0e;

  logic        request_seen;
  logic        ahb_in_reset;
  logic        access;
  logic        count_error;
  logic        write_access;
  logic        test_enable;
  logic        control_write;
  logic        control_clk;
  logic [5:0]  camera_write;
  logic [5:0]  camera_clk;
  logic        depth_write;
  logic        depth_clk;
  logic [31:0] read_value;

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

  assign count_error = request_write && (request_index == CAMERA_COUNT) && (request_data[2:0] == 3'd0 || request_data[2:0] == 3'd7);
  assign write_access = access && request_write && !count_error;

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= request_write ? 32'd0 : read_value;
      error <= count_error;
    end
  end

  // write groups
  assign test_enable = test_mode || scan_enable;
  assign control_write = write_access && (request_index >= CAMERA_COUNT) && (request_index <= Z_MAX);
  assign depth_write = write_access && (request_index[7:6] == 2'b11);
  assign ignored_starts_clear = write_access && (request_index == IGNORED_STARTS);

  clock_gate u_control_gate (
    .clk(clk),
    .reset(reset),
    .enable(control_write),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      camera_count <= 3'd6;
      cell_shift <= 4'd7;
      x_min <= '0;
      y_min <= '0;
      z_min <= '0;
      z_max <= '0;
    end else if (control_write) begin
      if (request_index == CAMERA_COUNT) begin
        camera_count <= request_data[2:0];
      end
      if (request_index == CELL_SHIFT) begin
        cell_shift <= request_data[3:0];
      end
      if (request_index == X_MIN) begin
        x_min <= request_data[23:0];
      end
      if (request_index == Y_MIN) begin
        y_min <= request_data[23:0];
      end
      if (request_index == Z_MIN) begin
        z_min <= request_data[23:0];
      end
      if (request_index == Z_MAX) begin
        z_max <= request_data[23:0];
      end
    end
  end

  // camera k at words 0x40 + 16k, nine matrix elements then three translations
  for (genvar camera = 0; camera < 6; camera++) begin : g_camera
    logic [8:0][15:0] matrix;
    logic [2:0][23:0] translation;

    assign camera_write[camera] = write_access && (request_index[7:4] == 4'(4 + camera));

    clock_gate u_camera_gate (
      .clk(clk),
      .reset(reset),
      .enable(camera_write[camera]),
      .test_enable(test_enable),
      .gated_clk(camera_clk[camera])
    );

    always_ff @(posedge camera_clk[camera]) begin
      if (reset) begin
        matrix <= '0;
        translation <= '0;
      end else if (camera_write[camera]) begin
        for (int element = 0; element < 9; element++) begin
          if (request_index[3:0] == 4'(element)) begin
            matrix[element] <= request_data[15:0];
          end
        end
        for (int axis = 0; axis < 3; axis++) begin
          if (request_index[3:0] == 4'(9 + axis)) begin
            translation[axis] <= request_data[23:0];
          end
        end
      end
    end

    assign camera_matrix[camera] = matrix;
    assign camera_translation[camera] = translation;
  end

  // depth table at words 0xc0 to 0xef
  clock_gate u_depth_gate (
    .clk(clk),
    .reset(reset),
    .enable(depth_write),
    .test_enable(test_enable),
    .gated_clk(depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (reset) begin
      depth <= '0;
    end else if (depth_write) begin
      for (int bin = 0; bin < 48; bin++) begin
        if (request_index[5:0] == 6'(bin)) begin
          depth[bin] <= request_data[15:0];
        end
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (request_index)
      CAMERA_COUNT: read_value[2:0] = camera_count;
      CELL_SHIFT: read_value[3:0] = cell_shift;
      X_MIN: read_value[23:0] = x_min;
      Y_MIN: read_value[23:0] = y_min;
      Z_MIN: read_value[23:0] = z_min;
      Z_MAX: read_value[23:0] = z_max;
      FRAME_STATUS: read_value[8:0] = {table_released, 1'b0, phase, 2'b00, frame_parity, frame_busy};
      IGNORED_STARTS: read_value[15:0] = ignored_starts;
      FRAME_COUNT: read_value[15:0] = frame_count;
      PASS1_CYCLES: read_value[23:0] = pass1_cycles;
      PASS2_CYCLES: read_value[23:0] = pass2_cycles;
      default: begin
        for (int bin = 0; bin < 48; bin++) begin
          if (request_index == 8'(8'hc0 + bin)) begin
            read_value[15:0] = depth[bin];
          end
        end
        for (int camera = 0; camera < 6; camera++) begin
          if (request_index[7:4] == 4'(4 + camera)) begin
            for (int element = 0; element < 9; element++) begin
              if (request_index[3:0] == 4'(element)) begin
                read_value[15:0] = camera_matrix[camera][element];
              end
            end
            for (int axis = 0; axis < 3; axis++) begin
              if (request_index[3:0] == 4'(9 + axis)) begin
                read_value[23:0] = camera_translation[camera][axis];
              end
            end
          end
        end
      end
    endcase
  end

endmodule
