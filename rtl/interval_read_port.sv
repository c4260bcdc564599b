module interval_read_port (
  input  logic                clk,
  input  logic                reset,

  input  logic                interval_valid,
  input  logic                interval_ready,
  input  logic [10:0]         interval_address,
  output logic                interval_data_valid,
  output logic [107:0]        interval_data,

  output logic                read_valid,
  output logic [10:0]         read_address,
  input  logic [7:0][107:0]   read_data
);

  logic       accepted;
  logic       pending_valid;
  logic [2:0] pending_ram;

  assign accepted = interval_valid && interval_ready;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      read_address <= interval_address;
    end
  end

  // memory cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_ram <= read_address[2:0];
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      interval_data_valid <= 1'b0;
    end else begin
      interval_data_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      interval_data <= read_data[pending_ram];
    end
  end

  // every accepted read returns exactly three cycles later, and nothing else does
  read_latency: assert property (@(posedge clk) disable iff (reset) interval_data_valid == $past(accepted, 3));

endmodule
