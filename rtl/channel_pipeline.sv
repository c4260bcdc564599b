module channel_pipeline #(
  parameter int WIDTH = 8,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0]            valid;
  logic [STAGES-1:0][WIDTH-1:0] data;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  // data needs no reset, the valid bit qualifies it
  always_ff @(posedge clk) begin
    data[0] <= in_data;
    for (int stage = 1; stage < STAGES; stage++) begin
      data[stage] <= data[stage-1];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_data = data[STAGES-1];

endmodule
