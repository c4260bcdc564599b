module clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // held open in reset so that synchronous resets reach the flops behind it
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

  // the latch takes the reset of the previous cycle, seen at the falling edge
  open_in_reset: assert property (@(negedge clk) $past(reset) |-> gated_clk);

endmodule
