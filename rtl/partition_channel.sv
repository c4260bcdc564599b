module partition_channel (
  input  logic        clk,
  input  logic        reset,

  // pixel work, top side and partition side
  input  logic        dispatch_valid,
  input  logic [36:0] dispatch_data,
  output logic        dispatch_credit,
  output logic        pixel_valid,
  output logic [36:0] pixel_data,
  input  logic        pixel_credit,

  // table operations
  input  logic        operation_valid,
  input  logic        operation_write,
  input  logic        operation_clear,
  input  logic [1:0]  operation_bank,
  input  logic [7:0]  operation_row,
  input  logic [53:0] operation_data,
  output logic        table_valid,
  output logic        table_write,
  output logic        table_clear,
  output logic [1:0]  table_bank,
  output logic [7:0]  table_row,
  output logic [53:0] table_data,

  // table read data
  input  logic        table_read_valid,
  input  logic [53:0] table_read_data,
  output logic        return_valid,
  output logic [53:0] return_data,

  // partition status
  input  logic        status_idle,
  output logic        partition_idle
);

  logic [1:0] credit_stage;
  logic [1:0] status_stage;

  // pixel work and its credits
  channel_pipeline #(
    .WIDTH(37),
    .STAGES(2)
  ) u_pixel (
    .clk(clk),
    .reset(reset),
    .in_valid(dispatch_valid),
    .in_data(dispatch_data),
    .out_valid(pixel_valid),
    .out_data(pixel_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_stage <= '0;
    end else begin
      credit_stage <= {credit_stage[0], pixel_credit};
    end
  end

  assign dispatch_credit = credit_stage[1];

  // table operations out, read data back
  channel_pipeline #(
    .WIDTH(66),
    .STAGES(2)
  ) u_operation (
    .clk(clk),
    .reset(reset),
    .in_valid(operation_valid),
    .in_data({operation_write, operation_clear, operation_bank, operation_row, operation_data}),
    .out_valid(table_valid),
    .out_data({table_write, table_clear, table_bank, table_row, table_data})
  );

  channel_pipeline #(
    .WIDTH(54),
    .STAGES(2)
  ) u_read (
    .clk(clk),
    .reset(reset),
    .in_valid(table_read_valid),
    .in_data(table_read_data),
    .out_valid(return_valid),
    .out_data(return_data)
  );

  // status reads as busy while reset is asserted
  always_ff @(posedge clk) begin
    if (reset) begin
      status_stage <= '0;
    end else begin
      status_stage <= {status_stage[0], status_idle};
    end
  end

  assign partition_idle = status_stage[1];

endmodule
