module table_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        operation_valid,
  input  logic        operation_write,
  input  logic        operation_clear,
  input  logic [1:0]  operation_bank,
  input  logic [7:0]  operation_row,
  input  logic [53:0] operation_data,
  output logic [3:0]  bank_valid,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_row [4],
  output logic [53:0] bank_data [4],
  output logic        written,
  input  logic [53:0] bank_read_data [4],
  output logic        read_valid,
  output logic [53:0] read_data
);

  logic       read_pending;
  logic [1:0] read_bank;
  logic       clear_pending;
  logic [1:0] clear_bank;
  logic [7:0] clear_row;

  // a read with clear writes zero to the same word one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      read_pending <= operation_valid && !operation_write;
      clear_pending <= operation_valid && !operation_write && operation_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (operation_valid) begin
      read_bank <= operation_bank;
      clear_bank <= operation_bank;
      clear_row <= operation_row;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic operation_here;
    logic clear_here;

    assign operation_here = operation_valid && (operation_bank == 2'(bank));
    assign clear_here = clear_pending && (clear_bank == 2'(bank));
    assign bank_valid[bank] = operation_here || clear_here;
    assign bank_write[bank] = clear_here || operation_write;
    assign bank_row[bank] = clear_here ? clear_row : operation_row;
    assign bank_data[bank] = clear_here ? '0 : operation_data;
  end

  assign written = (operation_valid && operation_write) || clear_pending;

  // read data three cycles after the operation is on the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= bank_read_data[read_bank];
    end
  end

endmodule
