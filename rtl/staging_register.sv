module staging_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // the gate is open in reset, when data carries the reset value
  clock_gate u_gate (
    .clk(clk),
    .reset(reset),
    .enable(write),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    value <= data;
  end

endmodule
