module clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // checks start at the first reset, so that a random start state passes
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // held open in reset so that synchronous resets reach the flops behind it
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  // the latch takes the reset of the previous cycle, seen at the falling edge
  open_in_reset: assert property (@(negedge clk) $past(reset) && checking |-> gated_clk);

endmodule
