module dispatcher (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic [2:0]          camera_count,
  input  logic [3:0]          credit,
  output logic [3:0]          pixel_valid,
  output logic [3:0][36:0]    pixel_data,
  output logic                first,
  output logic                done,
  output logic                credits_home
);

  localparam int CREDITS = 4;
  localparam int COLUMNS = 11;
  localparam int POINTS_PER_PIXEL = 48;

  // one pixel to the next in a row, and the last column of a row to the
  // first column of the next row (the other 33 columns belong to other partitions)
  localparam logic [17:0] COLUMN_STEP = 18'(POINTS_PER_PIXEL);
  localparam logic [17:0] ROW_STEP = 18'(POINTS_PER_PIXEL * (44 - COLUMNS + 1));

  logic [3:0]       active;
  logic [3:0]       send;
  logic [3:0][2:0]  credits;
  logic [3:0][3:0]  column;
  logic [3:0][3:0]  row;
  logic [3:0][2:0]  camera;
  logic [3:0][17:0] base;
  logic             started;

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    localparam logic [5:0] START_BIN = 6'(12 * partition);
    localparam logic [5:0] FIRST_COLUMN = 6'(COLUMNS * partition);
    localparam logic [17:0] FIRST_BASE = 18'(POINTS_PER_PIXEL * COLUMNS * partition);

    logic row_end;
    logic camera_end;
    logic last;

    assign send[partition] = active[partition] && (credits[partition] != 0);
    assign row_end = (column[partition] == 4'(COLUMNS - 1));
    assign camera_end = row_end && (row[partition] == 4'd15);
    assign last = camera_end && (camera[partition] + 3'd1 == camera_count);

    // work order: camera, row, column
    always_ff @(posedge clk) begin
      if (reset) begin
        active[partition] <= 1'b0;
      end else if (start) begin
        active[partition] <= 1'b1;
      end else if (send[partition] && last) begin
        active[partition] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        column[partition] <= '0;
        row[partition] <= '0;
        camera[partition] <= '0;
        base[partition] <= FIRST_BASE;
      end else if (send[partition]) begin
        if (row_end) begin
          column[partition] <= '0;
          base[partition] <= base[partition] + ROW_STEP;
        end else begin
          column[partition] <= column[partition] + 4'd1;
          base[partition] <= base[partition] + COLUMN_STEP;
        end
        if (camera_end) begin
          row[partition] <= '0;
          camera[partition] <= camera[partition] + 3'd1;
        end else if (row_end) begin
          row[partition] <= row[partition] + 4'd1;
        end
      end
    end

    // credits for the pixel queue
    always_ff @(posedge clk) begin
      if (reset) begin
        credits[partition] <= 3'(CREDITS);
      end else begin
        credits[partition] <= credits[partition] - 3'(send[partition]) + 3'(credit[partition]);
      end
    end

    // the item goes straight from the counters into the channel registers
    assign pixel_valid[partition] = send[partition];
    assign pixel_data[partition] = {base[partition], START_BIN, FIRST_COLUMN + 6'(column[partition]), row[partition], camera[partition]};

    credit_needed: assert property (@(posedge clk) disable iff (reset) send[partition] |-> credits[partition] != 0);
    credit_bound: assert property (@(posedge clk) disable iff (reset) credits[partition] <= 3'(CREDITS));
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      started <= 1'b0;
    end else if (|send) begin
      started <= 1'b1;
    end
  end

  assign first = (|send) && !started;
  assign done = (active == 4'd0);
  assign credits_home = (credits == {4{3'(CREDITS)}});

endmodule
