module bit_synchronizer #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic metastable;

  always_ff @(posedge clk) begin
    if (reset) begin
      metastable <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      metastable <= d;
      q <= metastable;
    end
  end

endmodule
